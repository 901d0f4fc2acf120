Chip rebuild clean_2, from an empty build folder to GDS
=======================================================

``make signoff`` was started on commit a652d14 in an empty build folder, so both levels were built from committed files alone. The lane was laid out and signed off in that invocation (lane_so_1). The chip's chain was stopped by hand in the ECO's shift round, and resumed on commit 3ac16a6, which changed neither ``flow/`` nor ``rtl/``: the shift round was run by hand from the saved ``9_eco_func_routed.odb`` with the commands of ``flow/chip.mk``, and ``make chip-gds chip-picture`` then ran the rest. Every stage ran at the thread count that ``flow/chip.mk`` pins (four, twelve for routing stages).

Stages
------

Setup and hold are the stage's own report, in ns, for mode func at the slow and fast corners, on the extracted routes where the stage has them; ``worst slack max`` there takes in every path group.

===================  ===========================================  ===========  ================================================
Stage                Script                                       Time         Result
===================  ===========================================  ===========  ================================================
placement            ``place.tcl``                                228 s
clock trees          ``cts.tcl``, ``shift_hold.tcl``              670 s        setup -0.120, hold +0.04; shift hold -0.24 to +0.05
global route         ``global_route.tcl``                         469 s        setup -0.97 (TNS -13.2), no overflow
detailed route       ``route.tcl``                                8,439 s      clean after the first pass, one antenna round
                                                                               of 137 nets; then setup -1.21, hold -0.32
ECO, func round      ``extract.tcl``, ``eco.tcl``                 4,684 s      estimate +0.009 and +0.031 before its route
ECO, shift round     ``extract.tcl``, ``eco.tcl``                 1,953 s      shift hold -0.22 to +0.030 on its estimate
open nets            ``route_opens.tcl``                          18 s
detours              ``extract.tcl``, ``detours.tcl``             752 s        on 9_opens: -2.74 (every group), hold -1.64;
                                                                               five nets routed again
mend                 ``extract.tcl``, ``mend.tcl``,               3,290 s      65 drivers resized, 41 buffers, 16 slow clock
                     ``mend_route.tcl``                                        nets mended; its route took 3,172 s
hold                 ``extract.tcl``, ``mend_hold.tcl``           3,531 s      on 9_mended: setup -0.42, hold -0.90 (183
                                                                               endpoints, scan inputs); 50 hold buffers
trim                 ``extract.tcl``, ``trim.tcl``,               3,844 s      on 9_hold: -2.26; 22 delay cells out, 265
                     ``mend_route.tcl``                                        buffers beside weak drivers, estimate -0.25
rules                ``extract.tcl``, ``rules.tcl``,              1,461 s      on 9_trim: -0.36 (TNS -2.93); 19 registers
                     ``mend_route.tcl``                                        clocked later, estimate 0.00 and +0.04
crossing hold        ``extract.tcl``, ``crossing_hold.tcl``,      412 s        15 shift endpoints, 16 delay cells; estimate
                     ``mend_route.tcl``                                        -0.19 (TNS -0.20), func hold +0.04
GDS and picture      ``def2stream.py``, ``finish_gds.sh``,        about 21 min GDS FINISH PASS: density and the three windows
                     ``layout_picture.py``                                     of the main deck, 0 markers
===================  ===========================================  ===========  ================================================

The stages after the detailed route took 19,945 s together, more than twice the detailed route. Each of the mend, hold and trim stages spent most of its time in the detailed router's antenna rounds and stubborn tiles (the hold stage's route started at 323 violations after its fourth pass).

Sign-off timing on the final database
--------------------------------------

``signoff run signoff/tully_ptr.toml --only timing`` on ``9_final.odb`` (run ptr_timing_2):

::

    FAIL  slack        34 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.18617 ns (at least 0), u_fifo_b.entries[6][45]$_DFFE_PP_/Q to u_scheduler.in_flight[2]$_DFF_PN0_/D; 2 of 11065 endpoints miss, by 0.1991 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.13242 ns (at least 0), u_fifo_a.entries[7][0]$_DFFE_PP_/Q to u_config.word[0]$_DFFE_PP_/D; 2 of 11049 endpoints miss, by 0.2346 ns in all
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cal_a.hit_valid[2]$_DFF_PN0_/D 2.529 ns (at most 2.507), _59433_/Y 2.529 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_cal_a.hit_valid[2]$_DFF_PN0_/D 2.529 ns (at most 2.507), _59433_/Y 2.529 ns (at most 2.507)

What the paths show:

- Setup. The worst path is the receive FIFO's crossing into the scheduler's time order (``set_max_delay`` 8 ns). It runs through four ``dlygate4sd3_1`` (2.6 ns at the slow corner) that the hold stage put into the time-order cone, ``hold22723``, ``hold22724``, ``hold22726`` and ``hold22658``. The second miss, -0.013 ns on ``u_scheduler.in_flight[3]`` in clock group ``clk``, runs through the first two. In the flow's own timing of ``9_final`` the hold slack through ``hold22723`` is +0.46 ns and through ``hold22724`` +0.38 ns, at the fast corner. The trim stage takes out only the delay cells on paths that fail when it runs, and these paths failed only after the rules and crossing stages.
- Shift hold. In shift the first receive FIFO's entries are clocked by ``clk`` through the link clock's test mux, 0.8 ns ahead of ``u_config.word``. The crossing-hold stage put its delay cell for ``word[0]`` in front of ``_48821_/A2``, one branch of the path it had listed, and does not time shift again after its edits. The miss now runs through ``_48821_``'s other input. ``_48822_/A``, one gate further on, has 2.85 ns of func setup slack and a hold slack of 0.178 ns in func.
- Slew. The crossing-hold stage resizes only buffers and inverters near the slew limit, and it left ``_59433_`` (``nor3_1``) alone.

The crossing-hold stage changed, run crossing_x1
-------------------------------------------------

``flow/chip/crossing_hold.tcl`` now takes out, in its func session and before its hold cells, the delay cells on func setup paths that fail, one at a time, where the hold slack through the cell is at least its fast-corner delay and the margin (0.34 ns). After its hold cells it resizes any driver near the slew limit to the next drive of the same function, not only buffers and inverters.

The stage was run on a copy of clean_2's ``9_rules.odb`` and its parasitics, in a build folder of its own, with the commands of ``flow/chip.mk`` at eight threads for the edit and route sessions. The run listed four shift paths an endpoint instead of one; it made the same 16 hold cells on the same 15 branches as the stage had made in clean_2, so the committed stage lists one path an endpoint as before. It took ``hold22723`` out (setup -0.186 ns, hold +0.463 ns through it; estimate after it 0.00 ns) and resized ``_59433_`` from ``nor3_1`` to ``nor3_2``. The route took 357 s. Sign-off's timing of that database, ``signoff run --only timing`` with a copy of ``signoff/tully_ptr.toml`` that named its ``odb``:

::

    PASS  electrical   19 of 19 items passed, 146 s
    FAIL  slack        35 of 36 items passed, 146 s
            fail hold/shift/fast_1p32V_m40C: -0.1324 ns (at least 0), u_fifo_a.entries[7][0]$_DFFE_PP_/Q to u_config.word[0]$_DFFE_PP_/D; 2 of 11049 endpoints miss, by 0.2346 ns in all
    figures: period_ns=8.333 setup_slack_ns=0.002932 hold_slack_ns=-0.1324 timed_endpoints=22867 exceptions=20 excepted_endpoints=700 max_delays_ns=8

The shift hold at ``u_config.word[0]`` and ``[1]`` is left. The listed path of ``word[0]`` runs ``_48821_/A2``, ``hold22272``, ``_48822_/B``, ``_48823_/B1``. The first pin back from the endpoint with room for a ``dlygate4sd3_1`` (0.7 ns at the slow corner) is ``_48821_/A2``; ``_48822_/B`` and the pins after it have 0.64 ns of func setup slack. The miss runs through ``_48821_``'s other input, from ``u_fifo_a.entries[7][0]``, which the listing (the worst path an endpoint) does not show. It needs 0.17 ns at the fast corner on a branch whose func setup slack (about 0.64 ns, from the 8 ns ``set_max_delay`` of the crossing) does not take a whole ``dlygate4sd3_1``.

Ten paths an endpoint, run crossing_x2, and the chain's final stage
--------------------------------------------------------------------

A probe of crossing_x1's final database in shift listed up to twenty unique paths to each endpoint under the margin, and gave each pin's func setup and hold slack. The miss at ``word[0]`` runs from ``u_fifo_a.entries[7][0]`` through ``_48811_/A1`` and ``_48821_/A1``; ``_48821_/A1`` has 1.600 ns of func setup slack, room for a ``dlygate4sd3_1``. The 0.64 ns above is the slack of the pins after ``_48821_``, which the first path had already used, so the earlier reading that no cell fits on that branch was wrong. Sixteen more paths to ``word[0]``, ``word[1]``, ``word[2]`` and ``word[11]`` missed by 0.02 to 0.09 ns through other inputs.

``flow/chip/crossing_hold.tcl`` now lists up to ten unique paths to each endpoint (``find_timing_paths -endpoint_path_count 10 -unique_paths_to_endpoint``), and the insert pass skips a path whose walk back meets a pin that an earlier path has mended (commit f19e480). On the copy of clean_2's ``9_rules.odb`` (run crossing_x2) the paths pass listed 106 paths under 0.04 ns, and the insert pass took ``hold22723`` out again, put 18 delay cells on 17 branches (both ``_48821_/A1`` and ``_48821_/A2``, both ``_48804_/A1`` and ``_48804_/A2``), left no endpoint unmended and resized one driver for slew; the route took 337 s. Sign-off's timing of that database:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.002932 hold_slack_ns=0.031101 (hold/shift/fast_1p32V_m40C)

The worst setup path, +0.003 ns, is inside the cluster unit (``u_cluster.expire`` to ``u_cluster.head_time[16]``), and four more cluster paths lie within 0.05 ns.

``make chip-gds chip-picture`` then reran the crossing-hold stage in the build folder (the stages before it were kept, since their inputs had not changed) and the GDS: GDS FINISH PASS, 1,581 s for both. The whole sign-off of that layout was run from a checkout of f19e480, with its final database, GDS and netlist copied from the build folder:

- ptr_so_3 (``--record``): 29 checks passed, and levels failed, since the lane's sign-off it found (lane_rel_1) had read the chip's bench files after they had changed. The lane's copies then counted no power (69.2 mW).
- ptr_so_4 (``--record``, with the lane's run lane_so_3 of 422f191): SIGNOFF PASS, 30 checks, in 3,600 s at eight jobs (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable; ``--record`` wrote ``runs/signoff.csv``):

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 3590 s
    PASS  lvs          28 of 28 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tully_ptr: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: synth_cells=35416 cell_area_um2=7.3604e+05 wire_length_um=4.1811e+06 power_mw=79.103
             setup_slack_ns=0.002932 hold_slack_ns=0.031101 timed_endpoints=22867

Bench 18 of 18, gate-level 24 of 24, 99.30% of lines, 97.82% of branches, mutants 29 of 30 and 18 of 20, IR drop 0.94% on VDD, power 79.10 mW (core with the four lanes 38.21 mW, pads 40.89 mW).

The own checks on that layout, from the same checkout: SCAN PASS (5,059 and 5,058 cycles), FLAT PASS (setup +0.003 ns, hold +0.028 ns in func and shift, with lane_so_3), IR PASS (0.298% on VDD and 0.192% on VSS at the lanes' worst points), PADS PASS (8.0 mA per core supply pad; the bonding list was taken from the floorplan stage of the next run, whose pad ring is the same) and OUTLINE PASS (against the next run's floorplan, whose outline is the same).

The strict antenna deck on that GDS (run antenna_so25, 3,739 s) gave ANTENNA FAIL: 20 markers, 10 between 200 and 220 and 10 at a ratio of 222, on two nets at (1893.81, 582 to 584) on the pins of ``u_out_queue.u_ram_out16``, in Metal3 to TopMetal2.
