# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

## Status

The chip is not signed off on a layout that meets the kit's rules NW.b, M2.b and TM2.bR. Release 1.0 is not declared.

- chip_30b (`runs/chip_30.rst`), the layout of commit e862a0c on the scheduler of 492b86e, is the last chip layout whose whole sign-off passed: SIGNOFF PASS with `--record` (run ptr_so_30c, 30 checks, 4 not applicable) and with `--release` on d8d030c (ptr_rel_30c), and every own check passed on it. Its GDS breaks NW.b, M2.b and TM2.bR, which sign-off's drc does not show (Known issues). The chip's rows of the targets table are its figures.
- chip_36 (`runs/chip_36.rst`), the layout of the flow that this tree builds (floorplan of 3779cf9, GDS stage of e03fc33), is the last chip layout that the flow finished. Its final GDS meets the three rules: GDS FINISH PASS, no marker of the kit's main or maximal deck in any of 13 windows, 0 TM2.bR places (run gds_36). Its partial sign-off before the GDS passed 11 of 11 checks, setup +0.019 ns and hold +0.041 ns (ptr_t36), and ANTENNA, SCAN, OUTLINE and FLAT PASS (antenna_36, scan_36, outline_36, flat_36). Its one whole sign-off, ptr_so_36, ended SIGNOFF FAIL on `tully_ptr:lvs` and `tully_ptr:levels` ('nothing shows that this macro is clean', 'no run of its own has judged this GDS'), since the lane's own run was started after it, and counted no power for the four lanes (69.04 mW); 28 checks passed, drc among them. No later whole sign-off of chip_36 ended, and its databases no longer exist.
- chip_36r (`runs/chip_36r.rst`), chip_36 built again from the committed files of 26667b4 by `make chip-gds` on a machine whose build folder was empty, reached the end of the detailed route, clean, with every stage's figures equal to chip_36's (global route -0.99 ns, TNS -16.38, hold -0.13 ns, no overflow). The ECO chain, the GDS stage and the whole sign-off were not run on it.
- The lane passes its whole sign-off: lane_so_3 with `--record` on 422f191 (28 checks), lane_rel_2 with `--release` on 4753b03 (29 checks), and lane_so_36r on the lane built again from this tree (SIGNOFF PASS, 28 checks, the same figures). Setup +0.128 ns, hold +0.028 ns, 2.474 mW. No file of the lane has changed since 422f191.
- The hit scheduler takes the two ends in time order. A head waits while the other FIFO's head is a word other than a hit (a configuration, reserved or discarded word), and while it is an earlier hit, unless that hit is taken in the same cycle and the word behind it in its FIFO is known to be no earlier. Each receive FIFO gives its second word, and the scheduler registers the orders of the heads and second words, so the order is known in the cycle after a pop (commit 492b86e, `runs/scheduler_order.rst`). Bench 18 of 18 with the later_head cases, lines 99.32%, branches 97.86%, mutants 29 of 30 and 17 of 20 with the four proved survivors (run fn30b); latency 10 cycles in each lane; 16.667 M hits/s per end.
- At a 40 MHz core this rule drops 4,421 of the bench's 12,800 hits, against 4,147 for the scheduler of 422f191 in the same run, which let a later head run ahead of earlier hits. This misses the aim of keeping the old capacity (`runs/scheduler_order.rst`).

Open, in the order of the work left:

- The whole sign-off of a layout of this tree's flow, in the order that `make signoff` uses: the lane's run, then `signoff run signoff/tully_ptr.toml --record` on the final database and GDS, then flat timing, combined IR, pad currents and `make handoff`. From synthesis to the end of the chip's sign-off takes about ten hours (chip_36's stages took 25,735 s from the floorplan to the GDS, and its sign-off's drc 7,522 s), so it needs either a build folder that outlasts a working session or a shorter flow.
- The 40 MHz capacity above.
- `make signoff` from a clean checkout in one invocation within five hours (about ten hours now, above). Which stages no longer change anything has not been measured.

Known weaknesses:

- Mutants 25, 94, 99 and 107 of the chip's mutant sample on 492b86e survive (run fn30b: 29 of 30 and 17 of 20 caught; the two new survivors of fn30 in the scheduler's new rule, 3 and 106, are caught by the later_head cases). `tests/mutants/check.py` proves for each, by a one-cycle induction in Yosys, that its unit's outputs do not change, with each macro modelled by a read word that is free in every cycle; it calls 107 by its earlier number, 105. The proofs of 25 and of the second part of 107 take as given that the cluster unit's hold line never holds more than 32 entries, which `tests/mutants/line_bound.py` proves of the chip from reset (`runs/mutant_proofs.rst`).
- At 40 MHz the scheduler drops 4,421 of the bench's 12,800 hits, more than the 4,107 to 4,147 of the scheduler that let a later head run ahead, and every drop is counted (`runs/scheduler_order.rst`). At the rated 120 MHz the chip keeps the full rate of both links.
- slow_core judges loss as pairs sent less pairs out less hits dropped, so a pair that loses both hits can hide a silent loss elsewhere in the same burst. A scratch copy of the bench that logged every accepted hit found 25 pairs lost with no counter on 422f191 and one on 492b86e, counted in `SEARCH_LIMIT`.
- The interface's bound on an entry's age (8,192 cycles, 68.3 us, below the timestamp's half range of 83.9 us) holds only for a core clock above about 98 MHz. At 40 MHz 8,192 cycles are 205 us, and neither the bench nor a check covers the wrap of time comparisons that this allows.
- The hold stage lets setup fail, and the trim stage takes out only the delay cells on paths that fail when it runs. A path that fails after the rules stage keeps its delay cells until the crossing-hold stage, which takes them out only where hold allows.
- The crossing-hold stage times shift only before its edits, with up to ten paths to each endpoint, so a branch beyond the tenth path can still be left short.
- The rules stage judges useful skew in func alone, and the crossing-hold stage after it mends what that breaks in shift. Sign-off judges the skew's delay cells in front of clock pins only as ordinary cells.
- Setup margin at sign-off is thin: +0.042 ns on chip_30b, inside the cluster unit (`u_cluster.g_entry[3].fields[1]` to `u_cluster.q_seed_ghost`, ptr_so_30c), and hold +0.041 ns at the fast corner. The earlier layouts had +0.003 ns (f19e480, ptr_so_4) and +0.019 ns (chip_30, ptr_so_30).
- The final setup stage sizes and skews in func alone, and keeps hold in func; shift is not timed there. The clock detour stage catches a clock net only over three times the detour measure, so a detour below that is left to sign-off's clock check.
- `scripts/outline.py` judges the utilization at 53% by the netlist that it is given, not by the freeze netlist, which is not kept in the tree; the core outline and the die area it judges against the fixed figures.
- The ECO's incremental global route counts the routed wires as obstacles and can send rerouted nets on detours through the west logic column. The detour stage mends only the detoured nets on failing setup paths.
- The chip SDC sets no fanout limit; the ECO sets its own. A trial that set one and barred the smallest buffers from placement was worse at global route (run chip_fan_t).
- The bench applies reset as a board does: rst_n falls at time zero with every clock running, and test_mode and scan_en stay low in every func run (only the test named test_mode raises test_mode). Every run that starts its registers at 0 passes at both levels (bench_lane_1, bench_ptr_1, tb_run_1, latency_1, four_state_1, ci_final_1), and the lane's gate-level runs pass from random starts too (gatesim_lane_1, 24 of 24). The chip's gate-level runs from random starts did not (gatesim_ptr_1, 11 of 24 items). A two-state simulator can start the core reset synchronizer already released at 0, and then no reset edge reaches the registers behind a closed clock gate; no board-side sequence tried fixed that (a longer reset, two pulses, a later fall). So in a run started from random values (Verilator's `+verilator+rand+reset+2`), and only there, the bench still raises test_mode for 2 ns at power-on. With that the chip's gate-level runs pass 24 of 24 (gatesim_ptr_2).
- The bench has 12 runs, the most that sign-off's design check takes, so the new cases share runs: stall_pairs runs first in the stall run and the three later_head cases last, config_order first in the 40 MHz run, and the two mixed runs became one run of two mixed sequences from seed 4 (seed 5 is no longer used). The stall run ends at 1.63 ms of the bench's 2 ms watchdog.
- The bus plan's tables (`doc/bus_plan.rst`) report neither slew nor coupling, nor mode shift.
- The chip's timing models in the hand-off carry no arc from `tx_clk` to `tx_clk_out`, because the forwarded clock is a generated clock on that port (`runs/handoff.rst`).
- The gap of 5.28 um inside each pair of lanes is not a multiple of the chip's 0.42 um horizontal track pitch, so lanes 1, 2 and 3 sit 0.24, 0.24 and 0.06 um off the tracks, and the detailed router warned of 219 pins on each with no track through their centre (DRT-0419 in chip_36's route). Every route ended clean. A gap of 7.56 um (two rows, eighteen tracks) would keep both grids; it was not tried, since it moves every band of the core.
- The strict antenna deck (`scripts/antenna_strict.sh`) is the only check that reads the gates inside the SRAMs, and it runs on the final GDS, after the flow. The SRAM diode stage picks nets by their wire on Metal3 to Metal5 (over 250 um), not by the gate areas that the deck reads, so a net under that length onto a smaller gate than `B_ADDR[2]`'s would pass the flow and fail only the deck. On the GDS of f19e480 the deck failed by ten markers at a ratio of 222 (run antenna_so25), and on chip_30b before the SRAM diode stage by ten at 254 (antenna_30b); on chip_30b after it, it passes (antenna_30c).

## Known issues

The signed-off layout, chip_30b (commit e862a0c), breaks three rules of the kit that sign-off's drc passed (ptr_so_30c). `flow/chip/finish_gds.sh` finds them on the floorplan stream of chip_30b's flow (run fp_gds_30b: GDS FINISH FAIL), and the kit's nwell table finds the NW.b markers over the whole stream (nwell_30b):

- `tully_ptr:drc:rule/NW.b` (NWells of one net at least 0.62 um apart): 4 markers in each of the two windows on the edges where the lanes of a pair abut, y = 1,274.28 and 2,477.16 um (fp_gds_30b); 8 markers on those edges over the whole stream (nwell_30b).
- `tully_ptr:drc:rule/M2.b` (Metal2 at least 0.21 um apart): 76 markers in each of those two windows (fp_gds_30b).
- `tully_ptr:drc:rule/TM2.bR` (5.0 um beside a TopMetal2 line over 5 um wide along a run of more than 50 um): 2 places, (1,272.24, 395.52) and (1,272.24, 3,014.04) um, where the core ring's two 10 um TopMetal2 lines stand 3.0 um apart (fp_gds_30b, the own check in `flow/chip/finish_gds.py`; the kit's deck finds no marker there).

This tree's flow keeps 5.28 um between the lanes of each pair and 5.0 um between the ring's lines, and its layout chip_36 meets all three: no marker in any window and 0 TM2.bR places on its floorplan (fp_gds_36) and on its final GDS (gds_36), none on the lane edges in the nwell table (nwell_36). chip_36 is not signed off (Status).

The windows of `finish_gds.sh` cut connectivity at their edges, so a same-net rule such as NW.b is judged inside each window only.

## Targets and results

Every target of the tully-ptr specification against its measured figure. The commit is the one whose files made the run: for the databases of clean_1 it is the commit of their flow, a24035c, which clean_1 rebuilt bit for bit, and for the chip's signed-off layout, chip_30b, it is e862a0c (on the scheduler of 492b86e; its earlier stages ran on ddcd1ad and 84b7469, whose stages are the same). Rows that name only clean_1's runs were not measured again since. The chip's rows are of chip_30b, whose GDS breaks NW.b, M2.b and TM2.bR (Known issues); no layout that meets those rules is signed off. Slack is at the slow corner for setup and the fast corner for hold, in mode func unless stated.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.128 ns, hold +0.028 ns | lane_so_3, lane_rel_2 | 422f191, 4753b03 |
| Core clock, chip | 8.333 ns | setup +0.042 ns (inside the cluster unit), hold +0.041 ns | ptr_so_30c | e862a0c |
| Link clocks `rx_a_clk`, `rx_b_clk`, `tx_clk` | 10 ns | setup +1.450, +2.214 and +2.545 ns; hold +0.146, +0.147 and +0.075 ns | corr_1 (flow timing with sign-off's Liberty, equal to sign-off on its 100 worst paths) | a24035c |
| Uncertainties | setup 0.25 ns on `clk`, 0.30 ns on the link clocks; hold 0.05 ns | as limited; sign-off's sdc check passes | ptr_so_30c | e862a0c |
| Receive window | data valid 3.0 ns before to 2.0 ns after the forwarded clock | setup +2.21 ns, hold +1.24 ns at the slow corner; +2.52 and +1.64 ns at the fast one | ptr_full_c | a24035c |
| Transmit window into 10 pF | 3.5 ns before to 2.0 ns after `tx_clk_out` | +0.823 and +1.993 ns at the slow corner; +1.020 and +2.268 ns at the fast one | ptr_so_30c | e862a0c |
| Shift mode, chip | 50 ns (20 MHz) | setup +12.722 ns, hold +0.041 ns | ptr_so_30c | e862a0c |
| Scan chains | two, within 5% of each other | 5,065 and 5,064 cycles through lanes 0-1 and 2-3, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` on chip_30b (scan_30c) | e862a0c |
| Clock gates | at the root of every lane and of the cluster unit | one `sg13g2_slgcp_1` at each lane's root, and the cluster unit's root gate with 69 more inside it | final netlists of clean_1 | a24035c |
| Latency, completing hit register to cluster input | at most 12 cycles, equal in every lane | 10 in each of the four lanes | `make latency` on 492b86e | 492b86e |
| Sustained hit rate per end | at least 16.6 M/s | 16.667 M/s with random strips, on one strip and in one lane, no hit dropped | tb30_fix | 453a374 |
| Core outline | 1.5 tall to wide, 53%; die area at most 8,676,000 um2 | core 1,723.68 x 2,585.52 um, fixed at freeze (53.00% by the freeze netlist in clean_1, 53.13% by the netlist of 492b86e), die 2,544.48 x 3,409.56 um, 8,675,557 um2 (sign-off's goals check: 8.6756e+06), OUTLINE PASS | `scripts/outline.py` in clean_1 and on chip_30b (outline_30c) | a24035c, e862a0c |
| Layers | signals on Metal1 to Metal5, supplies up to TopMetal2 | every signal net on Metal2 to Metal5, supplies up to TopMetal2, sign-off's routing check passes | ptr_so_30c | e862a0c |
| IR drop, lane | at most 1% | 0.053% | lane_full_4 | c0eea47 |
| IR drop, chip | at most 2% | 9.67 mV on VDD (0.81%), 3.55 mV on VSS (0.30%) | ptr_so_30c | e862a0c |
| IR drop, both levels | at most 3% per rail | VDD 0.306%, VSS 0.192% at the lanes' worst points, IR PASS | `scripts/ir_combined.py` on ptr_so_30c and lane_so_3 (ir_30c) | e862a0c |
| Supply pad currents | within each pad's DC limit | core 7.9 mA per VDD or VSS pad of 747 mA; I/O 2.5 mA per pad of 2,730 mA; PADS PASS | `scripts/pad_currents.py` on ptr_so_30c (pads_30c) | e862a0c |
| Power at the workload | recorded | chip 78.68 mW (core 37.79 mW with the four lanes, pads 40.89 mW), lane 2.474 mW | ptr_so_30c, lane_so_3 | e862a0c, 422f191 |
| Function checks | bench; coverage 90%; mutants 85% and 70% | lane 30 of 30 and 20 of 20 mutants; chip bench 18 of 18, 99.30% lines, 98.05% branches, 29 of 30 and 17 of 20 mutants, the four survivors proved (`make mutant-proofs`) | fn_lane_fc, function_ptr_m1, proofs_free | 101a48b, 0055fab, 5de82d9 |
| Function checks, chip, signed-off layout | as above | bench 18 of 18, 99.32% of lines, 97.86% of branches, mutants 29 of 30 and 17 of 20, the four survivors proved; gate-level 24 of 24; the lane's bench 15 of 15, mutants 30 of 30 and 20 of 20, 100% of lines, 98.52% of branches | ptr_so_30c, lane_so_3 | e862a0c, 422f191 |
| Function checks, chip, scheduler of 492b86e | as above | bench 18 of 18 with the later_head cases, 99.32% of lines, 97.86% of branches, mutants 29 of 30 and 17 of 20, the four survivors proved; gate-level 24 of 24 on the new synthesis netlist | fn30b, line_bound_30, gatesim30 | 453a374 |
| Four-state reset | no control output unknown | 12 output words, none with unknown bits, FOUR-STATE PASS | `scripts/four_state.sh` on 492b86e | 492b86e |
| Flat timing, both levels | setup and hold met | setup +0.042 ns, hold +0.028 ns (func and shift), FLAT PASS | `scripts/flat_timing.sh` on ptr_so_30c and lane_so_3 (flat_30c) | e862a0c |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks; with `--release` 29 on 4753b03); chip SIGNOFF PASS with `--record` (30 checks, 4 not applicable) on chip_30b, and with `--release` (31 checks, record 16 of 16; the kit's extra DRC rules are left out of a release over 10,000 cells); no layout that meets NW.b, M2.b and TM2.bR is signed off: chip_36's whole sign-off SIGNOFF FAIL on lvs and levels | lane_so_3, lane_rel_2, ptr_so_30c, ptr_rel_30c, ptr_so_36 | 422f191, 4753b03, e862a0c, d8d030c, e03fc33 |
| `make signoff` from a clean checkout | one invocation, both levels, every own check, within five hours | about 7.5 h in two invocations, 13 of 14 steps, the 14th passed alone after a fix | clean_1, clean_1b | a24035c |
| CI | 20 minutes aimed at, 180 at most | 35 min 16 s on commit 75d1c95, passed; `bash .ci/run` on 4753b03 in a fresh clone with an empty HOME, beside the chip's detailed route: 14 passed, 0 failed, 25 min 32 s; CI of adc0ca3 passed in 23 min 31 s, CI of 606054a in 21 min 46 s; `bash .ci/run` on d8d030c in a fresh clone with an empty HOME, beside the chip's release run: 14 passed, 0 failed, 26 min 44 s; `bash .ci/run` on e03fc33 in a fresh clone with an empty HOME: 14 passed, 0 failed, 26 min 51 s; CI of 26667b4 passed in 21 min 49 s | CI of 75d1c95, ci30, CI of adc0ca3, CI of 606054a, ci_d8, ci36, CI of 26667b4 | 75d1c95, 4753b03, adc0ca3, 606054a, d8d030c, e03fc33, 26667b4 |

Runs are listed in `runs/README.rst`, with a record of each.

## Own checks

The `signoff` command judges every level. These scripts check what it does not, and each has a self-test or cases that must fail on a bad input.

| Script | What it checks |
|---|---|
| `scripts/scan_shift.sh` | shifts a marker and a random pattern through each chain of the chip with both levels' gate netlists (Verilator) |
| `scripts/four_state.sh` | a short Icarus simulation of the chip in which no control output may be unknown after reset |
| `scripts/flat_timing.sh` | both levels' netlists and parasitics linked and timed in OpenSTA, slow and fast, func and shift |
| `scripts/ir_combined.py` | the two levels' worst static drops added per rail against 3% |
| `scripts/pad_currents.py` | supply pad currents at the workload's power against the pads' DC limits |
| `scripts/outline.py` | the chip's core against the freeze outline (1,723.68 x 2,585.52 um), its die area against 8,676,000 um2, and the netlist's utilization of the core against 53% and 1.5 |
| `scripts/equiv_rtl.sh` | sequential equivalence in Yosys of one RTL unit between a git revision and the working tree, for RTL changes after the freeze that must keep the function |
| `scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
| `flow/chip/finish_gds.sh` | seal ring and fill, then the kit's density deck on the whole GDS, the kit's main deck and `sg13g2_maximal.drc` on windows (a corner of the seal ring, fill, a lane, the whole facing run of every two macros within 12 um, the middle of each side of the core ring), and an own TM2.bR check on the top cell's TopMetal2 (`finish_gds.py`); `--early` does the same without fill and density on the floorplan's stream (`make chip-floorplan-gds`) |
| `tests/mutants/check.py` | each surviving mutant of the chip's mutant run proved by induction to change no output of its unit |
| `tests/mutants/line_bound.py` | the cluster unit's hold line bound of 32 entries, proved of the chip from reset by induction |
| `scripts/antenna_strict.sh` | the chip's GDS under a stricter copy of the kit's antenna deck, made at run time, in which a diode counts only from the layer that joins it; a ratio up to 220 against a limit of 200 may stand |
| `scripts/bonding_list.tcl` | the bonding list from the routed die, every pad matched one to one with its bond pad, 61 pads |
| `scripts/bus_plan.py` | the bus plan's tables from the final database and the sign-off SPEF, every bus found by its pins and every bit routed |
| `scripts/correlate_timing.py` | the flow's stage timing against sign-off's on the worst endpoints of the same database (a record, not a check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench and its reference model |
| `tests/` | unit tests of the lane, link and core units, the latency bench, test inputs in `tests/cases/` |
| `flow/` | constraints and the flow of each level (`lane.mk`, `chip.mk` and their stage scripts) |
| `signoff/` | sign-off configuration of each level, the locked limits, and the open items |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table, bus plan, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and the hand-off's generators |

## Tools

The project needs the tools installed on the IHP SG13G2 design machine: `signoff` (the sign-off command, which judges every level), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: unit tests, latency, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow to placement, `signoff run --early` at both levels, the floorplan check, the four-state simulation and the scripts' cases, with the mutant proofs beside them; ends with `N passed, N failed` |
| `make lane-place`, `make chip-place` | each level's flow to detailed placement; a stage reruns when its inputs' content changes |
| `make lane-gds`, `make chip-cts`, `make chip-groute`, `make chip-route`, `make chip-final`, `make chip-gds` | the later stages of each level; `chip-final` is the timing ECO on the extracted routes (`flow/chip/eco.tcl`, one round a mode), the routing of the nets that its buffers made (`flow/chip/route_opens.tcl`), the routing again of detoured nets on failing paths (`flow/chip/detours.tcl`), the mend stage for design-rule misses, weak drivers on failing paths and slow leaf clock nets, routed along the guides of a global route of every net (`flow/chip/mend.tcl`, `flow/chip/mend_route.tcl`), a hold round after it (`flow/chip/mend_hold.tcl`), the trim and rules stages (`flow/chip/trim.tcl`, `flow/chip/rules.tcl`), the crossing-hold stage (`flow/chip/crossing_hold.tcl`), the clock detour and final setup stages (`flow/chip/clock_detours.tcl`, `flow/chip/final_setup.tcl`), and antenna diodes beside the SRAM inputs of long nets (`flow/chip/sram_diodes.tcl`) |
| `make signoff` | both levels to GDS (stages whose inputs are unchanged are kept), the `signoff` command at each with `--record`, the lane's beside the chip's build, then the own checks and their self-tests on the final layouts, and `make handoff` at the end; run clean_1 took about seven and a half hours from a clean checkout with the flow of a24035c |
| `make handoff` | `build/handoff/` from the signed-off databases: GDS, LEF and Liberty of both levels, routed netlists, SPEF of each corner, the SDC of each mode, the bonding list, the bus plan's tables and a manifest (`runs/handoff.rst`) |
| `make chip-floorplan-gds` | the chip's floorplan streamed without standard cells and judged by `flow/chip/finish_gds.sh --early`, so that a floorplan's rule misses show before placement |
| `make CHIP_BUILD=build/tully_ptr_regions CHIP_REGIONS=1 chip-groute` | the placement variant with the receive FIFOs in a region (`runs/chip_regions.rst`) |
| `bash tb/run.sh` | the twelve bench runs outside `signoff` |
| `make latency` | the per-lane latency bench |
| `make mutant-proofs` | the proofs of the chip's surviving mutants and of the hold line bound, with their self-tests (`tests/mutants/README.rst`) |
| `bash scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
