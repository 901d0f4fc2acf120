Flow timing against sign-off timing, run corr_1
===============================================

The flow's own timing of the chip read -0.199 ns of setup on the final database of ptr_full_c, where sign-off read +0.041 ns. Both time the same database in one OpenSTA session per mode and corner, with the same SDC, derates and lane views. Two inputs could differ, the parasitics and the standard cells' Liberty.

The parasitics are the same. ``flow/chip/extract.tcl`` and sign-off's extraction both run OpenRCX with the kit's rules at nominal and write the slow corner with a capacitance unit of 1.12 pF. Sign-off also sets the cut layers' resistances to the values that the kit's technology LEF already holds. The two SPEF files of ``9_final.odb`` at the slow corner differ only in their date line (``diff``, 42,284 nets).

The Liberty differs. The flows read the kit's standard-cell Liberty, revision 0.1.4, and sign-off reads the platform's copy in ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3. The two differ in the pins' capacitance ranges, in some delay and slew tables and in the notation of their functions.

Run corr_1 timed ``9_final.odb`` of clean_1 (equal to ptr_full_c's) with ``flow/chip/stage_timing.tcl`` in mode func, once with each Liberty, and compared the 100 worst endpoints of sign-off's ``sta.tsv`` of ptr_full_c, setup and hold, with ``scripts/correlate_timing.py``. A difference is the flow's slack less sign-off's, in ns.

=========  ======  =====  ==========  ===============  =========  ============
Liberty    Corner  Check  Worst flow  Worst sign-off   Mean diff  Largest diff
=========  ======  =====  ==========  ===============  =========  ============
0.1.4      slow    setup  -0.1994     +0.0414          -0.1844    0.3001
0.1.4      slow    hold   +0.0649     +0.1340          -0.0411    0.0745
0.1.4      fast    setup  +1.0305     +1.0380          -0.0804    0.1955
0.1.4      fast    hold   +0.0245     +0.0630          -0.0267    0.0520
0.1.3      slow    setup  +0.0414     +0.0414          0.0000     0.0000
0.1.3      slow    hold   +0.1340     +0.1340          0.0000     0.0000
0.1.3      fast    setup  +1.0380     +1.0380          0.0000     0.0000
0.1.3      fast    hold   +0.0630     +0.0630          0.0000     0.0000
=========  ======  =====  ==========  ===============  =========  ============

The 0.24 ns between the flow and sign-off came from the Liberty alone. Both flows, the lane's and the chip's, now read the platform's standard-cell Liberty in synthesis, in every OpenROAD stage and in their timing views, and ``scripts/flat_timing.sh`` takes it by default. The SRAM and pad views were already the ones that sign-off reads (the platform's 64x64 SRAM view differs from the kit's only in one capacitance limit written in farads, which sign-off corrects).

``scripts/correlate_timing.py`` fails when a line does not parse or when an endpoint of sign-off's worst list is missing from the flow's list. Run with a count of 100,000 on the slow corner it failed with "sign-off lists 11795 setup endpoints, fewer than 100000".
