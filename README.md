# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

## Status

The design is **not signed off**, and release 1.0 is not declared.

- The hit scheduler now takes the two ends in time order: a hit waits while the other FIFO's head is an earlier hit that cannot be taken, and an end-B hit while the end-A head is a waiting configuration word. Before, pairs were lost with no counter behind an output stall and at a core clock slower than the links. The order of the two heads is registered, so two new hit heads wait one cycle (commits eb5941d and a652d14, `runs/scheduler_order.rst`). The bench gained the cases that showed the loss (stall_pairs, slow_core) and a directed case for the end-A wait (config_order); the first two failed on the old scheduler (run tb_pre) and all pass on the new one (tb_fix). `scan_in` is timed 0 to 4 ns after the `clk` edge in every mode again, as the interface gives, and the clock-tree stage's shift session meets its hold.
- Both levels were rebuilt from an empty build folder with `make signoff` on commit a652d14 (run clean_2). The lane's whole sign-off passes: SIGNOFF PASS, 28 checks and 6 not applicable, recorded with `--record` (setup +0.128 ns, hold +0.028 ns, 2.474 mW; run lane_so_1, `runs/signoff.csv`).
- The chip of clean_2 went as far as the ECO's shift round and is not signed off. Setup and hold at the slow and fast corners, mode func: clock trees -0.120 ns and +0.04 ns after repair, global route -0.97 ns with no overflow, detailed route 8,439 s (clean after its first pass, then one antenna round of 137 nets), after it -1.21 ns and -0.32 ns on the extracted routes. The ECO's func round repaired to +0.009 ns and +0.031 ns on its own estimate before routing its edits, and took 4,684 s; its shift round repaired shift hold from -0.22 ns to +0.030 ns on its estimate and was stopped during its route, to leave the machine to the final function checks. The open-net, detour, mend, hold, trim, rules and crossing stages, the GDS and the chip's sign-off did not run. The database of each finished stage is kept in the build folder.
- The chip's last whole sign-off remains clean_1 (equal to ptr_full_c): SIGNOFF OPEN with 29 checks passing, on the RTL before the scheduler change. The row routing:top_layer has left `signoff/pending`, since the floorplan puts the signal ports on the pad cells' Metal5 terminals (trial m5_1, `runs/port_pins.rst`); the first sign-off of a rebuilt chip decides it.
- Placement regions for the receive FIFOs and the cluster unit were tried and not adopted (`runs/chip_regions.rst`, review in `doc/design_review.rst`).
- CI ran in 21 minutes on an idle machine before this pass (run ci_fast_1, `runs/ci_time.rst`). With the three new bench cases, the bench's one generated C++ file compiles for about 50 minutes instead of 18: run ci_check (commit 4e18eb7, a loaded machine) took 63 minutes and passed 13 of 14 steps, the line bound self-test that commit abbbd1e mends being the 14th. Run ci_final3 on abbbd1e, on an idle machine, passed the line bound and mutant proofs, the unit tests and the flow steps, and its function runs were still compiling the bench after 51 minutes when this commit was made. `make handoff` builds the hand-off views from the signed-off databases (run handoff_4 on clean_1, `runs/handoff.rst`).

Open, in the order of the work left:

- The chip of clean_2 through the post-route chain, GDS and sign-off, then `make handoff`, the bus plan's tables and the bonding list from its databases. Which post-route stages no longer change anything is not yet measured.
- Setup margin at the chip: the worst paths after the detailed route are the cluster unit's, and the ECO rounds carry the closure.
- `make signoff` from a clean checkout in one invocation within five hours. In clean_2 the chip alone took 4 min to placement, 11 min for the clock trees, 8 min for the global route, 141 min for the detailed route and 78 min for the ECO's func round, on a machine shared with the bench builds.
- CI within 30 minutes again: the bench's compile time has grown with the new cases.
- `signoff run --release` has not been run at either level.

Known weaknesses:

- Mutants 25, 99 and 105 of the chip's mutant sample survive (run function_ptr_1 on a652d14, which also left mutant 3; the bench case config_order, added for it, fails on a hand-built copy with that mutant, and no sign-off mutant run has yet run with it; 94 of function_ptr_m1 is no longer in the sample and its proof is kept). `tests/mutants/check.py` proves for each, by a one-cycle induction in Yosys, that its unit's outputs do not change, with each macro modelled by a read word that is free in every cycle. The proofs of 25 and of the second part of 105 take as given that the cluster unit's hold line never holds more than 32 entries, which `tests/mutants/line_bound.py` proves of the chip from reset (run proofs_free, `runs/mutant_proofs.rst`).
- The rules stage judges useful skew in func alone, and the crossing-hold stage after it mends what that breaks in shift. The skew's delay cells in front of clock pins are judged by sign-off only as ordinary cells.
- The ECO's incremental global route counts the routed wires as obstacles and can send rerouted nets on detours through the west logic column, which the detour stage mends only on failing setup paths.
- The chip SDC sets no fanout limit, which the ECO sets for itself. A trial that set it and barred the smallest buffers from placement was worse at global route (run chip_fan_t).
- The bench applies reset as a board does: rst_n falls at time zero with every clock running, and test_mode and scan_en stay low in every func run (only the test named test_mode raises test_mode). Every run that starts its registers at 0 passes at both levels (bench_lane_1, bench_ptr_1, tb_run_1, latency_1, four_state_1, ci_final_1), and the lane's gate-level runs pass from random starts too (gatesim_lane_1, 24 of 24). The chip's gate-level runs from random starts did not (gatesim_ptr_1, 11 of 24 items): a two-state simulator can start the core reset synchronizer released at 0, so no reset edge reaches the registers behind a closed clock gate, and no board-side sequence tried (a longer reset, two pulses, a later fall) fixes that. So in a run started from random values (Verilator's `+verilator+rand+reset+2`), and only there, the bench still raises test_mode for 2 ns at power-on. With that the chip's gate-level runs pass 24 of 24 (gatesim_ptr_2).
- At a core clock below the links' word rate, the scheduler's wait cycle after each take costs capacity when both ends hold hits: at 40 MHz the bench's bursts dropped 4,107 of 12,800 hits, against 2,420 before the time order, every one counted (run tb_fix). At the rated 120 MHz the chip keeps the full rate of both links.
- The bench has 12 runs, the most that sign-off's design check takes, so the new cases share runs: stall_pairs runs first in the stall run, config_order first in the 40 MHz run, and the two mixed runs became one run of two mixed sequences from seed 4 (seed 5 is no longer used).
- The bus plan's tables (`doc/bus_plan.rst`) and the bonding list in `runs/` are those of clean_1's databases. The tables report neither slew nor coupling, nor mode shift.
- The chip's timing models in the hand-off carry no arc from `tx_clk` to `tx_clk_out`, because the forwarded clock is a generated clock on that port (`runs/handoff.rst`).

## Targets and results

Every target of the tully-ptr specification against its measured figure. The commit is the one whose files made the run: for the databases of clean_1 it is the commit of their flow, a24035c, which clean_1 rebuilt bit for bit. Slack is at the slow corner for setup and the fast corner for hold, in mode func unless stated.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.128 ns, hold +0.028 ns | lane_so_1 (clean_2) | a652d14 |
| Core clock, chip | 8.333 ns | setup +0.041 ns, hold +0.063 ns, in func and shift | ptr_full_c, clean_1 | a24035c |
| Link clocks `rx_a_clk`, `rx_b_clk`, `tx_clk` | 10 ns | setup +1.450, +2.214 and +2.545 ns; hold +0.146, +0.147 and +0.075 ns | corr_1 (flow timing with sign-off's Liberty, equal to sign-off on its 100 worst paths) | a24035c |
| Uncertainties | setup 0.25 ns on `clk`, 0.30 ns on the link clocks; hold 0.05 ns | as limited; sign-off's sdc check passes | ptr_full_c | a24035c |
| Receive window | data valid 3.0 ns before to 2.0 ns after the forwarded clock | setup +2.21 ns, hold +1.24 ns at the slow corner; +2.52 and +1.64 ns at the fast one | ptr_full_c | a24035c |
| Transmit window into 10 pF | 3.5 ns before to 2.0 ns after `tx_clk_out` | +0.876 and +1.985 ns at the slow corner; +1.038 and +2.271 ns at the fast one | corr_1 | a24035c |
| Shift mode, chip | 50 ns (20 MHz) | setup +12.384 ns, hold +0.063 ns | ptr_full_c | a24035c |
| Scan chains | two, within 5% of each other | 5,057 and 5,056 cycles through lanes 0-1 and 2-3, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` in clean_1 | a24035c |
| Clock gates | at the root of every lane and of the cluster unit | one `sg13g2_slgcp_1` at each lane's root, and the cluster unit's root gate with 69 more inside it | final netlists of clean_1 | a24035c |
| Latency, completing hit register to cluster input | at most 12 cycles, equal in every lane | 10 in each of the four lanes | `make latency` in clean_1 | 5de82d9 |
| Sustained hit rate per end | at least 16.6 M/s | 16.667 M/s with random strips, on one strip and in one lane, no hit dropped | tb_fix | af2c758 |
| Core outline | 1.5 tall to wide, 53%; die area at most 8,676,000 um2 | core 1,723.68 x 2,585.52 um, die 2,544.48 x 3,409.56 um (8,675,504 um2), 53.00% by the freeze netlist, OUTLINE PASS | `scripts/outline.py` in clean_1 | a24035c |
| Layers | signals on Metal1 to Metal5, supplies up to TopMetal2 | every net inside the ring on Metal2 to Metal5; the signal ports on TopMetal2 (open item), on Metal5 in trial m5_1 | clean_1, m5_1 | a24035c, 3d1b9cc |
| IR drop, lane | at most 1% | 0.053% | lane_full_4 | c0eea47 |
| IR drop, chip | at most 2% | 8.79 mV on VDD (0.73%), 3.64 mV on VSS | ptr_full_c | a24035c |
| IR drop, both levels | at most 3% per rail | VDD 0.292%, VSS 0.202% at the lanes' worst points, IR PASS | `scripts/ir_combined.py` in clean_1 | a24035c |
| Supply pad currents | within each pad's DC limit | core 7.8 mA per VDD or VSS pad of 747 mA; I/O 2.5 mA per pad of 2,730 mA; PADS PASS | `scripts/pad_currents.py` in clean_1 | a24035c |
| Power at the workload | recorded | chip 78.29 mW (core 37.42 mW, pads 40.87 mW), lane 2.503 mW | ptr_full_c, lane_full_3 | a24035c |
| Function checks | bench; coverage 90%; mutants 85% and 70% | lane 30 of 30 and 20 of 20 mutants; chip bench 18 of 18, 99.30% lines, 98.05% branches, 29 of 30 and 17 of 20 mutants, the four survivors proved (`make mutant-proofs`) | fn_lane_fc, function_ptr_m1, proofs_free | 101a48b, 0055fab, 5de82d9 |
| Function checks, chip, new scheduler | as above | bench 18 of 18 (before the new cases), 99.30% lines, 98.06% branches, mutants 28 of 30 and 18 of 20; the lane's 30 of 30 and 20 of 20 and 100% of lines (lane_so_1) | function_ptr_1, lane_so_1 | a652d14 |
| Four-state reset | no control output unknown | 206 ports over 1,199 cycles, none unknown | `scripts/four_state.sh` in clean_1 | a24035c |
| Flat timing, both levels | setup and hold met | setup +0.041 ns, hold +0.037 ns, FLAT PASS | final_c | d8a3dd9 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks, 6 not applicable); chip not signed off: clean_2 not yet through the post-route chain, and clean_1, on the old scheduler, SIGNOFF OPEN with 29 checks passing | lane_so_1, clean_1 | a652d14, a24035c |
| `make signoff` from a clean checkout | one invocation, both levels, every own check, within five hours | about 7.5 h in two invocations, 13 of 14 steps, the 14th passed alone after a fix | clean_1, clean_1b | a24035c |
| CI | 20 minutes aimed at, 180 at most | 20 min 54 s, 14 of 14 steps; 22 min 51 s and 21 min 10 s on a loaded machine | ci_fast_1, ci_final_1, ci_final_2 | 4e523e6, 7144e13, 254bfa3 |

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
| `scripts/outline.py` | the outline that the freeze netlist gives at 53% and 1.5, against the chip's core |
| `scripts/equiv_rtl.sh` | sequential equivalence in Yosys of one RTL unit between a git revision and the working tree, for RTL changes after the freeze that must keep the function |
| `scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
| `flow/chip/finish_gds.sh` | seal ring and fill, then the kit's density deck |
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
| `make lane-gds`, `make chip-cts`, `make chip-groute`, `make chip-route`, `make chip-final`, `make chip-gds` | the later stages of each level; `chip-final` is the timing ECO on the extracted routes (`flow/chip/eco.tcl`, one round a mode), the routing of the nets that its buffers made (`flow/chip/route_opens.tcl`), the routing again of detoured nets on failing paths (`flow/chip/detours.tcl`), the mend stage for design-rule misses, weak drivers on failing paths and slow leaf clock nets, routed along the guides of a global route of every net (`flow/chip/mend.tcl`, `flow/chip/mend_route.tcl`), a hold round after it (`flow/chip/mend_hold.tcl`), the trim and rules stages (`flow/chip/trim.tcl`, `flow/chip/rules.tcl`) and the crossing-hold stage (`flow/chip/crossing_hold.tcl`) |
| `make signoff` | both levels to GDS (stages whose inputs are unchanged are kept), the `signoff` command at each with `--record`, the lane's beside the chip's build, then the own checks and their self-tests on the final layouts, and `make handoff` at the end; run clean_1 took about seven and a half hours from a clean checkout with the flow of a24035c |
| `make handoff` | `build/handoff/` from the signed-off databases: GDS, LEF and Liberty of both levels, routed netlists, SPEF of each corner, the SDC of each mode, the bonding list, the bus plan's tables and a manifest (`runs/handoff.rst`) |
| `make CHIP_BUILD=build/tully_ptr_regions CHIP_REGIONS=1 chip-groute` | the placement variant with the receive FIFOs in a region (`runs/chip_regions.rst`) |
| `bash tb/run.sh` | the twelve bench runs outside `signoff` |
| `make latency` | the per-lane latency bench |
| `make mutant-proofs` | the proofs of the chip's surviving mutants and of the hold line bound, with their self-tests (`tests/mutants/README.rst`) |
| `bash scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
