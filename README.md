# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

The design is **not signed off**. The lane `tully_lane` is signed off: its whole run gives SIGNOFF PASS (runs lane_full_5, lane_full_6 and lane_full_7, the last two each rebuilt from an empty build folder, all with the same figures; `runs/signoff.csv`). The chip's whole sign-off run ptr_full_c, on the final database of run chip_cross_t, ends SIGNOFF OPEN: 29 checks pass (slack, electrical, clocks, drc, LVS, antenna, IR, power, gatesim, bench, coverage, mutants and levels among them), 4 are N/A, and one is open, the routing limit that holds the bond pads' TopMetal2 pins to Metal5, which misstates the requirements and stays on the open list (`signoff/pending`). Its timing closes at every corner in both modes: setup +0.041 ns at the slow corner and hold +0.063 ns at the fast one, with no pin over its slew or capacitance limit and every clock pin within 150 ps of slew. Flat timing of both levels' final netlists agrees (FLAT PASS, run final_c). Run clean_1, `make signoff` from a clean checkout, rebuilt both levels to the same databases and gave the same sign-off results at both levels, and every own check passed; one step of self-tests failed on a wrong default path and passed when run again after the fix (`runs/make_signoff_clean.rst`).

The chip reached this from the routed database through the post-route stages of `make chip-final`: the ECO's func and shift rounds, the open-net route, the detour, mend, hold, trim and rules stages, and a crossing-hold stage added in this pass (`flow/chip/crossing_hold.tcl`). The rules stage clocks 13 registers later by 15 delay cells, judged in func alone, which left three paths from the receive FIFO's entries 0.22 ns short of hold in shift, where the link clocks come from the core clock (run ptr_full_t); the new stage mends such paths on branches where func setup has room (`runs/chip_rework.rst`).

Since ptr_full_1 (frozen RTL), the cluster unit's RTL has four changes, three with timing reports and one with the sign-off rtl report as their reasons, the fourth (the window comparison as a generate-propagate tree) proved equal to the unit before it by `scripts/equiv_rtl.sh` (tully-ptr specification, section RTL freeze).

Known weaknesses, besides the open sign-off items:

- `make signoff` ran from a clean checkout only in two parts (run clean_1, `runs/make_signoff_clean.rst`). The first invocation was stopped in the chip's trim stage, and the second in the same folder kept every finished stage by its inputs' content and ran the rest. Every chip database is bit for bit the one that ptr_full_c signed off. Its own-check self-test step failed on a default path in `scripts/flat_timing.sh`, and only that step was run again after the fix (run clean_1b). The hold line bound proofs joined the steps after the run had started. The chain takes about seven and a half hours: the lane 13 minutes, the chip to detailed routing 2 h 43 min (detailed routing 136 minutes at twelve threads), the post-route stages about 3 h 26 min, the GDS 15 minutes and the chip's sign-off 53 to 68 minutes, with the lane's sign-off (117 minutes at three jobs) beside the chip's build.
- Setup closes by little: +0.041 ns at sign-off and -0.199 ns on the flow's own extraction. The worst paths are the cluster unit's ghost-event registers (`q_above` to `ev_ghost`) and calibration unit A's `hit_0_charge` registers, whose take signal goes from receive FIFO A to the hit scheduler and back, about 1.1 mm each way; both are carried by the rules stage's useful skew. The cluster unit's cells spread along 1.9 mm of the west logic column, and a floorplan that keeps the unit and receive FIFO A nearer the scheduler is the larger fix, not tried.
- Four mutants of the chip's mutant run survive (25, 94, 99 and 105 of run function_ptr_m1). `tests/mutants/check.py` proves for each, by a one-cycle induction in Yosys, that its unit's outputs do not change (`make mutant-proofs`, also in CI), and its self-test refutes five mutants that change the outputs. The proofs of 25 and of the second part of 105 take as given that the cluster unit's hold line never holds more than 32 entries, and `tests/mutants/line_bound.py` proves that bound of the chip from reset, with the lanes' result timing proven of the lane itself (run proofs_free, `runs/mutant_proofs.rst`). Each macro is modelled by a read word that is free in every cycle and shared by the two copies (`tests/mutants/README.rst`). The earlier run of these proofs read every macro word as 0, which run proofs_free corrects.
- The rules stage still judges useful skew in func alone, and the crossing-hold stage after it mends what that breaks in shift; the skew's delay cells in front of clock pins are judged by sign-off only as ordinary cells.
- The ECO's incremental global route counts the routed wires as obstacles and can send rerouted nets on detours through the west logic column, which the detour stage only mends on failing setup paths.
- The chip SDC sets no fanout limit, which the ECO sets for itself; a trial that set it and barred the smallest buffers from placement on was worse at global route (run chip_fan_t, -1.246 ns against -0.806 ns).
- The span computation in `flow/chip/weak_drivers.tcl` and the antenna loop and the final checks in the route, ECO, open-net, detour, mend and hold scripts are repeated rather than shared (only the legalization of changed cells is shared, in `flow/chip/edits.tcl`), the mend and hold scripts repeat the session set-up of the ECO and detour scripts, the branch hold walk is written twice (`flow/chip/trim.tcl` and `flow/chip/late.tcl`), and the chain of delay cells in front of a pin is written in both `flow/chip/rules.tcl` and `flow/chip/crossing_hold.tcl`.
- The bench's power-on step raises test_mode for 2 ns so that a two-state simulator sees the reset edge, which a board with test_mode tied low does not apply.
- The flows read the kit's standard-cell Liberty (0.1.4) and sign-off the platform's copy (0.1.3).

The RTL is frozen from this commit. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit (tully-ptr specification, section RTL freeze).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.305 ns (slow), hold +0.037 ns (fast), sign-off extraction | lane_full_5, lane_full_6 |
| Core clock, chip | 8.333 ns | setup +0.041 ns (slow), hold +0.063 ns (fast), sign-off extraction, in func and shift; the flow's own extraction reads -0.199 ns and +0.025 ns | ptr_full_c, chip_cross_t |
| Shift mode, chip | 50 ns | setup +12.384 ns (slow), hold +0.063 ns (fast) | ptr_full_c |
| Forwarded transmit clock, one corner | window 3.5 / 2.0 ns | setup +0.866 ns, hold +1.973 ns (slow); +1.031 / +2.262 ns (fast), the flow's extraction | chip_cross_t |
| Sustained hit rate per end (`sustained_mhits`) | at least 16.6 M/s | 16.667 M/s | bench_ptr_prefix |
| Latency, completing hit register to cluster input | at most 12, equal in every lane | 10 in each of the four lanes | `make latency` |
| Core outline at freeze | 1.5 tall to wide, 53% | core 1723.68 x 2585.52 um (1.5000), die 2544.48 x 3409.56 um, 53.00% by the freeze netlist, 56.72% as laid out; OUTLINE PASS on the final database | `scripts/outline.py` on chip_cross_t |
| Function checks | bench, coverage 90%, mutants 85% and 70% | lane: bench, coverage (100% lines, 98.5% branches) and mutants (30 of 30, 19 of 20; 30 of 30 and 20 of 20 in run fn_lane_fc with the free-cycle test) pass; chip: bench 18 of 18, coverage (99.30% lines, 98.05% branches) and mutants (29 of 30, 17 of 20) pass | lane_full_3, fn_lane_fc, ptr_full_c, function_ptr_m1 |
| Scan shift | two chains within 5% | 5,057 and 5,056 cycles through lanes 0-1 and 2-3, 0.0% apart, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` on chip_cross_t |
| Four-state reset | no control output unknown | 206 ports over 1,199 cycles, none unknown | `scripts/four_state.sh` |
| Lane power at the workload | recorded | 2.503 mW, static IR drop 0.053% | lane_full_3, lane_full_4 |
| Chip power at the workload | recorded | 78.29 mW (core 37.42 mW, pads 40.87 mW), IR PASS (static, chip level, 8.79 mV worst) | ptr_full_c |
| Combined IR drop, both levels | at most 3% per rail | VDD 0.292%, VSS 0.202% at the lanes' worst points (lane plus chip at that lane); chip worst 8.79 mV on VDD and 3.64 mV on VSS; IR PASS | `scripts/ir_combined.py` on lane_full_7 and ptr_full_c |
| Supply pad currents | within each pad's DC limit | core 37.4 mW: 7.8 mA per VDD or VSS pad of 747; I/O 40.9 mW: 2.5 mA per pad of 2,730; PADS PASS (limits from the LEFs, see `runs/chip_route.rst`) | `scripts/pad_currents.py` on ptr_full_c |
| Flat timing, both levels | setup and hold met | setup +0.041 ns, equal to sign-off; hold +0.037 ns (fast); every path into and out of the lanes has slack; FLAT PASS | `scripts/flat_timing.sh`, run final_c (`runs/flat_timing_final_c.rst`) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks); chip SIGNOFF OPEN, 29 checks pass and the routing limit is open as the only item (`signoff/pending`) | lane_full_5, lane_full_6, lane_full_7, ptr_full_c, clean_1 |
| `make signoff` from a clean checkout | every level to GDS, the sign-off command and the own checks | every chip database bit for bit that of ptr_full_c, the GDS identical in klayout's comparison; lane SIGNOFF PASS (twice), chip SIGNOFF OPEN with the figures above; 13 of 14 steps passed, and script_selftests failed on a wrong default path in flat timing's self-test, then passed alone after the fix; about 7.5 h, resumed once | clean_1, clean_1b (`runs/make_signoff_clean.rst`) |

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

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench and its reference model |
| `tests/` | unit tests of the lane, link and core units, the latency bench, test inputs in `tests/cases/` |
| `flow/` | constraints and the flow of each level (`lane.mk`, `chip.mk` and their stage scripts) |
| `signoff/` | sign-off configuration of each level, the locked limits, and the open items |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

## Tools

The project needs the tools installed on the IHP SG13G2 design machine: `signoff` (the sign-off command, which judges every level), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: unit tests, latency, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow to placement, `signoff run --early` at both levels, the floorplan check, the four-state simulation and the scripts' cases, with the mutant proofs beside them; ends with `N passed, N failed` |
| `make lane-place`, `make chip-place` | each level's flow to detailed placement; a stage reruns when its inputs' content changes |
| `make lane-gds`, `make chip-cts`, `make chip-groute`, `make chip-route`, `make chip-final`, `make chip-gds` | the later stages of each level; `chip-final` is the timing ECO on the extracted routes (`flow/chip/eco.tcl`, one round a mode), the routing of the nets that its buffers made (`flow/chip/route_opens.tcl`), the routing again of detoured nets on failing paths (`flow/chip/detours.tcl`), the mend stage for design-rule misses, weak drivers on failing paths and slow leaf clock nets, routed along the guides of a global route of every net (`flow/chip/mend.tcl`, `flow/chip/mend_route.tcl`), a hold round after it (`flow/chip/mend_hold.tcl`), the trim and rules stages (`flow/chip/trim.tcl`, `flow/chip/rules.tcl`) and the crossing-hold stage (`flow/chip/crossing_hold.tcl`) |
| `make signoff` | both levels to GDS (stages whose inputs are unchanged are kept), the `signoff` command at each with `--record`, the lane's beside the chip's build, then the own checks on the final layouts; the chip's stages from synthesis to detailed routing take 2 h 43 min and its post-route stages about three hours more (chip_route_t, chip_ecof_t, chip_final_t, chip_cross_t), so a run from a clean checkout takes about seven and a half hours (run clean_1) |
| `bash tb/run.sh` | the twelve bench runs outside `signoff` |
| `make latency` | the per-lane latency bench |
| `make mutant-proofs` | the proofs of the chip's surviving mutants and of the hold line bound, with their self-tests (`tests/mutants/README.rst`) |
| `bash scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
