Chip run chip_30, on the scheduler of 492b86e
=============================================

``make chip-gds chip-picture`` was started on commit 492b86e in the build folder that held the layout of f19e480. The RTL had changed, so every stage from synthesis on ran again; the lane's views and database were kept. Every stage runs at the thread count that ``flow/chip.mk`` pins (four, twelve for routing stages). A sign-off run, CI checks and bench runs shared the machine during the first stages, so their times are longer than in clean_2.

Synthesis gave 36,268 cells (clean_2: 35,442), 1.739 mm2 of cell area before placement (1.733 mm2). The FIFOs' second words, the three added comparisons and their registers account for the difference.

===================  ===========================================  ===========  ================================================
Stage                Script                                       Time         Result
===================  ===========================================  ===========  ================================================
synthesis            ORFS ``synth``                               41 s         36,268 cells
placement            ``place.tcl``                                495 s
clock trees          ``cts.tcl``, ``shift_hold.tcl``              888 s        setup -0.06 (TNS -0.13), hold +0.02
global route         ``global_route.tcl``                         601 s        setup -1.16 (TNS -17.2), hold -0.15, no overflow
detailed route       ``route.tcl``                                11,709 s     clean after 12 passes; antenna rounds of 144 nets
                                                                               (296 diodes) and 13 nets (21); then setup -0.66
                                                                               (TNS -11.3), hold -0.60
ECO, func round      ``extract.tcl``, ``eco.tcl``                 1,993 s      22 resized, 94 hold buffers; estimate +0.001 and
                                                                               +0.031 before its route; antenna rounds of 13 and
                                                                               3 nets
ECO, shift round     ``extract.tcl``, ``eco.tcl``                 392 s        shift hold -0.12 on its estimate, left to the
                                                                               later stages
open nets            ``route_opens.tcl``                          16 s
detours              ``extract.tcl``, ``detours.tcl``             252 s        on 9_opens: -2.71 (every group), hold -1.59; six
                                                                               nets routed again
mend                 ``extract.tcl``, ``mend.tcl``,               3,027 s      on 9_detours: -2.71 (TNS -38.9), hold -1.59; 60
                     ``mend_route.tcl``                                        drivers resized, 45 buffers, 19 slow clock nets
                                                                               mended (second make, from 9_detours)
hold                 ``extract.tcl``, ``mend_hold.tcl``           946 s        on 9_mended: setup -0.48, hold -0.63 (121
                                                                               endpoints); 138 cells new, resized or moved
trim                 ``extract.tcl``, ``trim.tcl``,               2,139 s      on 9_hold: -2.30; 6 delay cells out, 141
                     ``mend_route.tcl``                                        buffers beside weak drivers, 90 resized,
                                                                               estimate -0.01 and +0.04
rules                ``extract.tcl``, ``rules.tcl``,              1,697 s      on 9_trim: -0.21 (TNS -0.85); 6 nets mended, 8
                     ``mend_route.tcl``                                        registers clocked later, estimate -0.19 and +0.04
crossing hold        ``extract.tcl``, ``crossing_hold.tcl``,      476 s        12 shift endpoints under 0.04 ns, 11 delay cells;
                     ``mend_route.tcl``                                        writes ``9_crossing.odb`` (was ``9_final.odb``)
final setup          ``extract.tcl``, ``final_setup.tcl``,        369 s        on 9_crossing: -0.20 (TNS -0.24), four endpoints;
                     ``mend_route.tcl``                                        13 gates sized up, two ``buf_4`` on the clock of
                                                                               ``u_cluster.ev_ghost[1]``, one more sized;
                                                                               estimate +0.03 and +0.04 before its route
GDS and picture      ``def2stream.py``, ``finish_gds.sh``,        about 21 min GDS FINISH PASS; judged by run ptr_so_30
                     ``layout_picture.py``
clock detours and    ``clock_detours.tcl``, ``mend_route.tcl``,   884 s        by hand, after ptr_so_30: two clock nets routed
final setup again    ``extract.tcl``, ``final_setup.tcl``                      again (2,354 to 355 um, 319 to 169 um); then
                                                                               -0.20 and hold -0.14, 13 + 1 gates sized, two
                                                                               ``buf_4``, two hold buffers; no GDS
===================  ===========================================  ===========  ================================================

On the global-route database, sign-off's structure, size, equiv and rtl checks passed (run logic30, rtl in 482 s), and crossings failed on two names in the configuration that the new netlist no longer has, ``u_fifo_a.rd_bin[3]`` and ``u_fifo_b.rd_bin[3]``. Synthesis used to merge each FIFO's top Gray read bit into its binary one, and on 492b86e it keeps ``rd_gray[3]`` as a register of its own. Without those names crossings passes (run logic30b, commit 4753b03). The gate-level runs of sign-off on the new synthesis netlist pass 24 of 24 (run gatesim30).

The detailed route took 11,709 s against 8,439 s in clean_2, with sign-off runs and CI checks beside it for most of its length, and with a second antenna round. The ECO's two rounds took 2,385 s against 6,637 s in clean_2. The first make stopped in the mend stage's route; a second ``make chip-gds chip-picture`` on adc0ca3 continued from the saved ``9_detours.odb``, with the mend, hold, trim, rules and crossing-hold stages, and took 8,285 s for them against 12,538 s in clean_2. Every route of those stages ended with no violation, and their antenna rounds added 4, 1 and 1 diodes.

The final setup stage
---------------------

On the crossing-hold stage's database the flow's extraction read setup -0.20 ns (TNS -0.24) at four endpoints of the cluster unit: ``u_cluster.ev_ghost[1]`` -0.20, ``u_cluster.r_charge_above[6]`` -0.03, ``u_cluster.entry_used[23]`` and ``[25]`` -0.01. In clean_2 the same extraction and sign-off's agreed on such a miss to 0.004 ns (``runs/clean_2.rst``), so the layout would have failed sign-off's slack check. The rules stage had passed over ``ev_ghost[1]``: its path from ``u_cluster.q_above[19]`` has about 7 ns of logic, and the 0.50 ns of room after the register does not take a ``dlygate4sd3_1``, the rules stage's only step of useful skew.

``flow/chip/final_setup.tcl`` is a new stage after the crossing-hold stage (that stage now writes ``9_crossing.odb``, and the new one ``9_final.odb``). On the extracted routes it sizes up gates on the failing paths with ``repair_timing`` barred from every move but sizing, so that no net changes its pins; clocks a register that still fails later by ``sg13g2_buf_4`` cells in series, as many as its miss and 0.05 ns need and the room after it allows at 0.15 ns each; sizes again for 0.03 ns of margin; then repairs hold with setup kept and on branches, and routes the changed nets along guides as the other late stages do. ``repair_timing`` swaps cells through the global router's callbacks, and on a routed database read afresh it stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``; the stage therefore starts an incremental global route first and never ends it, since its guides come from a fresh global route of every net.

A trial session on the crossing-hold stage's database (``9_final.odb`` before the rename, its edits written as ``9_setup_try``) and the stage itself gave the same edits: 13 gates sized up (-0.20 to -0.14 ns), two ``buf_4`` in front of ``u_cluster.ev_ghost[1]/CLK`` (its D pin from -0.139 to +0.105 ns, its Q pin from 0.501 to 0.229 ns), one more gate sized up, and one hold buffer; the estimate before the route was +0.03 ns setup and +0.04 ns hold in func. On the routed ``9_final`` the flow's timing read +0.02 ns setup and +0.04 ns hold in func, and +0.04 ns hold in shift.

The GDS of the crossing-hold stage's database was streamed before the new stage existed (GDS FINISH PASS). It was set aside, and the GDS of ``9_final`` replaced it.

Strict antenna deck, early look
-------------------------------

``scripts/antenna_strict.sh --threads 2`` on a stream of ``9_detours.def`` without seal ring or fill (run antenna_30d, 1,209 s of KLayout): ANTENNA PASS, 36 markers between 200 and 220 (worst 201.7, Metal3 to TopMetal2), none over 220. The nets at ``u_out_queue.u_ram_out16`` that failed on the layout of f19e480 do not fail here.

Sign-off of chip_30, run ptr_so_30
----------------------------------

``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 12 --record`` on the final database and GDS, with the lane's run lane_rel_2 beside it, took 3,379 s:

::

    PASS  lvs          28 of 28 items passed, 2105 s
    PASS  drc          3 of 3 items passed, 3379 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  clocks       14 of 16 items passed, 818 s
            fail slew/func/typ_1p20V_25C: 716.15 ps (at most 150), u_cluster.out_data[10]$_DFF_P_/CLK; 6 of 5016 pins over
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 8.6934e+06 (at most 8.676e+06)
    figures: bench_sustained_mhits=16.667 synth_cells=36242 die_area_um2=8.6934e+06 core_area_um2=4.4693e+06
      cell_area_um2=7.375e+05 wire_length_um=4.2354e+06 power_mw=78.62 period_ns=8.333 setup_slack_ns=0.01919
      hold_slack_ns=0.040304 timed_endpoints=22925 exceptions=20 excepted_endpoints=724 max_delays_ns=8
    SIGNOFF FAIL tully_ptr (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, rebuilt, faults, record

Every other check passed: bench 18 of 18, gatesim 24 of 24, mutants, coverage, equiv, rtl, crossings, structure, slack (36 of 36), electrical, grid, ir, power, routing and antenna. The run wrote its figures to ``runs/signoff.csv``; that file was restored to ptr_so_4's, since this layout is not signed off, and its figures stand above.

The die. ``flow/chip/floorplan.tcl`` sized the core from the netlist in front of it at 53% and 1.5, so the netlist of 492b86e, 2% larger than the freeze netlist, gave a core of 1,726.08 x 2,589.30 um (one more row, five more sites) and a die of 2,546.88 x 3,413.34 um. The requirements fix the outline at RTL freeze. The floorplan stage now takes the freeze core, 1,723.68 x 2,585.52 um, reports the netlist's utilization in it (53.13% for 492b86e), and fails if that is more than a point from 53% or the bands do not fit (commit ddcd1ad). ``scripts/outline.py`` passed chip_30, since it derives the outline from the netlist that it is given.

The clock. The leaf net ``clknet_3_4__leaf_u_cluster.out_clk`` (a ``buf_16`` and six ``out_data`` flops, within 290 um of each other beside the lanes' west edge) had 308 um of wire on Metal2 to Metal4 after the detailed route, and 2,354 um after the mend stage's route, 1,635 um of it on Metal5 as far as 540 um west of its pins; 522 fF of wire at the slow corner. The mend stage did not edit the net, so the detailed router took it up while it routed the stage's changed nets. No stage after the mend stage looks at clock slew. ``flow/chip/clock_detours.tcl`` (commit 84b7469) takes the wires off each clock net whose extracted wire capacitance is over three times the measure of ``flow/chip/detours.tcl``; on chip_30's ``9_crossing`` that was this net (4.0 times) and ``clock_split_23_net`` (3.8 times: 319 um of wire, two pins 19 um apart), while the tree's own nets reach 2.9 times it. A first version routed them along a global route that counted the routed wires as obstacles and gave the leaf net 2,512 um; the committed one takes its guides from a global route of every net, as the late stages do, and gave 355 um and 169 um.

The make rule of ``9_final`` now runs the clock detour stage and its route ahead of the final setup stage. On chip_30 the commit of the floorplan change made make start its build again from the floorplan (it redid the floorplan, macro and grid stages before it was stopped), so the new rule's commands were run by hand on ``9_crossing``. The earlier clock on the six flops moved hold to -0.14 ns, which the final setup stage's hold repair took back to +0.04 ns. Partial sign-off of that ``9_final`` (run ptr_t30, ``--only timing,routing,antenna,placement``): every check passed, clocks 16 of 16, slack 36 of 36, setup +0.028 ns, hold +0.041 ns. No GDS was streamed from it, so drc and lvs were not run on it.

Own checks and the strict antenna deck
--------------------------------------

On the database and GDS that ptr_so_30 judged: SCAN PASS (5,065 and 5,064 cycles through lanes 0-1 and 2-3, three lockup latches, 0 mismatches), OUTLINE PASS (see above), and ``scripts/antenna_strict.sh --threads 2`` ANTENNA PASS (run antenna_30: 28 markers between 200 and 220, worst 201.7, none over). Flat timing, IR and pad currents were not run, and ``make handoff`` was not run, since the layout is not signed off.

chip_30b, the freeze outline
----------------------------

``make chip-gds chip-picture`` from a second checkout (commit ddcd1ad, then 84b7469, whose flow differs only after the crossing-hold stage), with its own build folder and the lane's build linked in, on the same synthesis netlist, up to the detailed route. Its build folder then took the place of the main checkout's, and ``make chip-gds chip-picture`` on b2d64c7 (the same flow) went on from the saved ``8_route.odb``; the ECO's func round, stopped once in its route, ran again from its start. Times are of the stage's own script; every stage runs at the thread count that ``flow/chip.mk`` pins.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
floorplan           7 s          core 1,723.68 x 2,585.52 um at 53.13%, die
                                 2,544.48 x 3,409.56 um
placement           376 s
clock trees         849 s        setup -0.35 (TNS -0.80), hold +0.04
global route        587 s        setup -0.97 (TNS -11.3), hold -0.24, no overflow
detailed route      10,061 s     clean; antenna rounds of 154 nets (300 diodes),
                                 13 nets (16) and 1 net (1); then setup -1.38,
                                 hold -0.70
ECO, func round     2,249 s      588 buffers for weak drivers, input pads and
                                 clock nets; 25 resized and 82 buffers for slew
                                 and load, 54 sized up for setup, 98 hold
                                 buffers; 846 cells new, resized or moved, 1,407
                                 nets routed again, antenna rounds of 31 and 1
                                 diodes
ECO, shift round    340 s        shift hold -0.23 at its start; 33 hold buffers,
                                 61 cells, 120 nets
open nets           28 s
detours             569 s        on 9_opens: -3.10 (TNS -37.6), hold -1.63; six
                                 nets routed again
mend                2,289 s      on 9_detours: -4.40 (TNS -49.0), hold -1.63; 49
                                 drivers resized, 58 buffers, 15 slow clock nets
                                 mended; 124 cells, 238 nets, 16 diodes
hold                1,700 s      on 9_mended: -0.58, hold -0.22 (83 endpoints); 80
                                 cells, 158 nets
trim                1,199 s      on 9_hold: -0.60; 2 delay cells out, 232 buffers
                                 beside weak drivers, 108 resized; 383 cells, 721
                                 nets; estimate -0.19 and +0.04
rules               386 s        on 9_trim: -0.29; ``u_cluster.ev_ghost[0]`` and
                                 ``[1]`` clocked later by a delay cell each;
                                 estimate +0.02 and +0.04
crossing hold       233 s        two shift endpoints under 0.04 ns, a delay cell
                                 each
clock detours       563 s        on 9_crossing: eight clock split nets over three
                                 times the detour measure (23.7 to 50.3 um of
                                 span) routed again
final setup         226 s        on 9_clocks: +0.02 and +0.04, no endpoint
                                 failing; one gate sized up; +0.04 and +0.04
GDS and picture     about 12 min GDS FINISH PASS
==================  ===========  ==================================================

The stages after the ECO took 7,193 s on chip_30b, against 8,285 s for the mend to crossing-hold stages of chip_30, with no sign-off run beside them. A sign-off run and the chip_30 stages shared the machine during the first stages of chip_30b. Its make was stopped once in the global route, whose process ended normally and saved ``7_global_route.odb``, and was started again from there. Every route ended with no violation.

Partial sign-off before the GDS (run ptr_t30b, ``--only timing,routing,antenna,placement`` on ``9_final.odb``): every check passed, clocks 16 of 16, slack 36 of 36, setup +0.042 ns, hold +0.041 ns, die 8.6756e+06 um2.

Sign-off of chip_30b, run ptr_so_30b
------------------------------------

``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 12 --record`` on that ``9_final.odb`` and its GDS, with the lane's run lane_rel_2 beside it (about 36 minutes, drc the last at 2,134 s). Every check passed but goals, and goals failed only on the pending row of the die area, which had nothing left to hold:

::

    PASS  lvs          28 of 28 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  clocks       16 of 16 items passed, 288 s
    PASS  slack        36 of 36 items passed, 166 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row tully_ptr:goals:die_area_um2: remove the row
    figures: bench_sustained_mhits=16.667 synth_cells=36242 die_area_um2=8.6756e+06 core_area_um2=4.4566e+06
      cell_area_um2=7.3125e+05 wire_length_um=4.1722e+06 power_mw=78.668 period_ns=8.333 setup_slack_ns=0.042312
      hold_slack_ns=0.040734 timed_endpoints=22929 exceptions=20 excepted_endpoints=732 max_delays_ns=8
    SIGNOFF FAIL tully_ptr (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The row was taken out of ``signoff/pending``. On the same database: SCAN PASS (5,065 and 5,064 cycles, three lockup latches, 0 mismatches; run scan_30b) and OUTLINE PASS (core 1,723.68 x 2,585.52 um, die 8,675,557 um2 by the outline script, 53.13% by the netlist; run outline_30b).

The strict antenna deck on its GDS (run antenna_30b, ``scripts/antenna_strict.sh --threads 2``, 1,340 s of KLayout) gave ANTENNA FAIL: 22 markers, 12 between 200 and 220, and 10 at a ratio of 254 on Metal3 to TopMetal2, at two gates inside ``u_out_queue.u_ram_out16.u_out16`` at (1866.78, 577.68) and (1866.78, 579.28), 52 um from its pin edge under ``B_ADDR[2]`` (pin at x 1866.815 to 1867.075). That pin's net, ``net19245``, had 397 um of Metal3 and 18 um of Metal2 from a ``buf_4`` 400 um west. The kit's LEF gives the pin 0.20 um2 of gate area, and OpenROAD's antenna check, sign-off's antenna check and the kit's deck passed it. Other SRAM inputs of the chip level carry up to 600 um of Metal3 or Metal5 within the limit, so the gate behind ``B_ADDR[2]`` is among the smallest; the deck reports gates and not pins, so the smallest is not known from the LEF.

The SRAM diode stage
--------------------

``flow/chip/sram_diodes.tcl`` is a new stage after the final setup stage, which now writes ``9_setup.odb``. Every net into an SRAM input of the chip level with more than 250 um of wire on Metal3 to Metal5 (0.63 of the failing net's Metal3) gets an ``sg13g2_antennanp`` in the rows beside each SRAM pin that it reaches, legalized with every other cell locked; those nets lose their wires and route again along the guides of a global route of every net (``flow/chip/mend_route.tcl``). On chip_30b it put 101 diodes on 66 nets (45 at ``u_cal_a``'s SRAM, 26 at ``u_cal_b``'s, 20 at ``u_out_queue.u_ram_out16`` and 10 at ``u_ram_out32``), each within 17 um of its pin (the diode of ``net19245`` 11 um from ``B_ADDR[2]``), in 20 s; the route took 180 s and ended with no violation and no antenna violation. ``net19245`` came back with 400 um of Metal3 and 16 um of Metal2.

The stage was run by make on b2d64c7 with the flow change: since the final setup stage's output had only changed its name, the build's ``9_final.odb`` and ``9_final.def`` were copied to ``9_setup.odb`` and ``9_setup.def`` before make was started, so that make ran only the new stage and the GDS. A clean build runs the final setup stage with the new name and the same inputs.

Sign-off of chip_30b after the SRAM diode stage, run ptr_so_30c
--------------------------------------------------------------

``signoff run signoff/tully_ptr.toml --out build/signoff/ptr -j 11 --record`` on the new ``9_final.odb`` and GDS, with the pending row gone and the lane's run lane_so_3 beside it (2,470 s, drc the last at 2,464 s):

::

    PASS  lvs          28 of 28 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 2464 s
    PASS  clocks       16 of 16 items passed, 342 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_sustained_mhits=16.667 synth_cells=36242 die_area_um2=8.6756e+06 core_area_um2=4.4566e+06
      cell_area_um2=7.318e+05 wire_length_um=4.1726e+06 power_mw=78.681 period_ns=8.333 setup_slack_ns=0.042312
      hold_slack_ns=0.040734 timed_endpoints=22929 exceptions=20 excepted_endpoints=732 max_delays_ns=8
    SIGNOFF PASS tully_ptr: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.042 ns at ``u_cluster.q_seed_ghost`` (slow corner), hold +0.041 ns in shift and func at the fast corner, shift setup +12.722 ns, transmit window +0.823 and +1.993 ns at the slow corner, IR drop 9.67 mV on VDD (0.81%), power 78.68 mW, bench 18 of 18, gate-level 24 of 24, lines 99.32%, branches 97.86%, mutants 29 of 30 and 17 of 20. The slack figures are those of ptr_so_30b: the diodes' nets have slack to spare. The run wrote its figures to ``runs/signoff.csv``.

Own checks on the same database, GDS and sign-off run:

================  ===============================================================================
Run               Result
================  ===============================================================================
antenna_30c       ``scripts/antenna_strict.sh --threads 4`` (1,319 s of KLayout): ANTENNA PASS, 12
                  markers, all at a ratio of 201.6 (one net, two gates, Metal2 to TopMetal2), none
                  over 220
scan_30c          ``scripts/scan_shift.sh``: SCAN PASS, 5,065 and 5,064 cycles, three lockup
                  latches, 0 mismatches
outline_30c       ``scripts/outline.py``: OUTLINE PASS, core 1,723.68 x 2,585.52 um, die 8,675,557
                  um2, 53.13% by the netlist, 56.81% with the tree, repair cells and diodes
flat_30c          ``scripts/flat_timing.sh`` with lane_so_3: FLAT PASS, func setup +0.042 ns and hold
                  +0.028 ns (inside a lane) at the fast corner, shift setup +12.722 ns
ir_30c            ``scripts/ir_combined.py`` with lane_so_3: IR PASS, VDD 0.306% and VSS 0.192% at
                  the lanes' worst points
pads_30c          ``scripts/pad_currents.py``: PADS PASS, 7.9 mA per core supply pad of 747 mA, 2.5
                  mA per I/O supply pad of 2,730 mA
handoff_30c       ``make handoff`` on ptr_so_30c and lane_so_3 (``runs/handoff.rst``)
================  ===============================================================================

Release run, ptr_rel_30c
------------------------

``signoff run signoff/tully_ptr.toml --release --out build/signoff/ptr_rel -j 6`` on commit d8d030c, beside a CI run (ci_d8), took about 39 minutes: SIGNOFF PASS, 31 checks passed, record 16 of 16 (the figures of ``runs/signoff.csv`` within their bounds), faults, frozen and rebuilt not applicable. Its note: the kit's extra DRC rules were not run, since the release is over 10,000 cells.
