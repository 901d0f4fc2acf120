# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

The design is **not signed off**. The lane `tully_lane` is signed off: its whole run gives SIGNOFF PASS (runs lane_full_5, lane_full_6 and lane_full_7, the last two each rebuilt from an empty build folder, all with the same figures; `runs/signoff.csv`). The chip's last whole sign-off run is ptr_full_3 on run chip_detours_h, which ends SIGNOFF FAIL: 25 checks pass (LVS, equiv, rtl, gatesim, bench, coverage, mutants, power, IR, levels among them), 4 are N/A and 4 are open (slack, electrical, clocks, routing). Four stages after it (mend, hold, trim and rules; `flow/chip/mend.tcl` to `flow/chip/rules.tcl`) brought a partial sign-off run to setup -0.855 ns on 14 endpoints with hold and clock slew met (ptr_trim_1 on chip_trim_h1), but the machine that held those databases was replaced and none of them survives; the trim stage as committed ran once (chip_trim_h4) and the rules stage was cut off in its route (chip_rules_h4), so neither has a database or a sign-off run of its own (`runs/chip_rework.rst`).

Since ptr_full_1 (frozen RTL), the cluster unit's RTL has four changes, three with timing reports and one with the sign-off rtl report as their reasons, the fourth proved equal to the unit before it by `scripts/equiv_rtl.sh` (tully-ptr specification, section RTL freeze), and the flow has gaps between abutting macros, a repaired test_mode net, a clock pad buffer, strips of Metal2 and Metal3 fill, removal of rebuffer chains after the global-route repair, an ECO whose incremental route keeps no layer reserve (`runs/chip_rework.rst`), and, since ptr_full_2, synchronizer stages placed side by side, antenna diodes placed on the global routes, no buffer removal inside the global-route stage's incremental route, and the detour stage after the ECO; pass chip_h, which ptr_full_3 signed off, was built with all of them.

On the new machine both levels were built again from the committed files: the lane to GDS and sign-off (lane_full_7), and the chip on the committed flow to global routing, where it repeated chip_groute_h exactly (chip_groute_h2, -1.313 ns). A zero-wire timing of the synthesized netlist then showed ABC's area recovery stretching the cluster unit's paths up to the longest one, and the window comparison's 17-stage borrow chain, which began the worst sign-off path, kept as a ripple; the comparison is now a generate-propagate tree, which took global routing to -0.806 ns (TNS -10.955 ns, from -18.834 ns) on the same flow (chip_groute_t). Its detailed routing (chip_route_t, 133 minutes at twelve threads, clean, 239 antenna diodes) gives -1.847 ns at the slow corner on the flow's extraction (-2.071 ns for chip_route_h), but TNS -709.4 ns: weak drivers of the hold line's fill path (an o21ai_1 at 149 fF, an inv_1 at 134 fF) and a hold delay cell on it miss setup at 768 of the 1,568 entry field flops, and a partial sign-off run (ptr_route_t) reads setup -1.685 ns, hold -0.263 ns at the slow corner, 117 clock pins over 150 ps and 33 slew and 36 capacitance misses. The ECO's func round then buffered those drivers (chip_ecof_t): a partial sign-off run on its database (ptr_ecof_t) gives setup -0.946 ns on 14 endpoints (TNS -5.287 ns), now inside calibration unit A rather than the cluster unit, hold -0.140 ns at the fast corner on 20 fill paths, 47 clock pins over 150 ps and 13 slew and 28 capacitance misses. Its shift round, the detour, mend, hold, trim and rules stages, the GDS and a whole sign-off run have not run on the current RTL, so the chip's figures in the table below that are marked as of the earlier RTL come from databases that no longer exist (`runs/chip_rework.rst`).

Known weaknesses, besides the open sign-off items: the chip on the current RTL has no database past the ECO's first round, and the chip's figures in the table below marked as of the RTL before the window comparison's change come from databases that no longer exist; the chain from the routed database to the final one takes about six hours at twelve threads (ECO 2 h 20 min, mend 66 min, hold 61 min, trim 32 min, rules about 35 min), so with the build to detailed routing (about 3 hours), the GDS (25 minutes) and the chip's sign-off run (95 minutes) a rebuild does not fit in one session; the cluster unit's cells spread along 1.9 mm of the west logic column, so the window broadcast, the entries' gather to the query registers and the hold line's fill path cross about a millimetre, which the post-route stages mend net by net rather than by placement; the rules stage clocks up to 16 registers later by delay cells in front of their clock pins (useful skew, chip_rules_h4), which no sign-off run has judged; the branch hold walk is written twice (`flow/chip/trim.tcl` and `flow/chip/late.tcl`) and has not yet fired, and `flow/chip/mend.tcl` keeps its own copies of the late stages' procedures; seven mutants of the chip's mutant run survive the bench (25, 27, 91, 94, 99, 102 and 105 of run function_ptr_w2, `runs/chip_rework.rst`) and each still needs a better test; the mend stage's clock edits moved three drivers of the query clock tree and the hold round's router rerouted a clock split net, and the hold misses that this left are not repaired, since a last round with the ECO's design repair stopped twice inside repair_antennas and is not in the flow (runs chip_final_h2, chip_final_h3); the mend stage's routing takes about an hour, most of it on the detailed router's last pass over stubborn tiles; the ECO's incremental global route counts the routed wires as obstacles and still sends some rerouted nets on detours through the west logic column (77 nets over twice their span plus 50 um in chip_f_eco_i0), which its repair does not see until the next extraction; the detour stage routes only the detoured nets on failing setup paths, and in chip_detours_h it made three of its 13 nets longer (one now drives 315.6 fF, an electrical miss), and weak drivers are buffered only in the mend stage after it; the cluster unit's arrival registers were clocked about 1.1 ns after the entry flops that capture their paths in chip_groute_g (in chip_cts_h its gated trees end between 3.94 and 4.38 ns, not traced at the later stages); the bench's power-on step raises test_mode for 2 ns so that a two-state simulator sees the reset edge, which a board with test_mode tied low does not apply; `make signoff` has not run whole from a clean checkout: chip_h ran its build steps one at a time from an empty build folder, and a whole run would take longer than a session (the lane's sign-off run alone took 115 minutes, the chip's stages from synthesis to detailed routing about three hours, its ECO 2 hours 20 minutes and the chip's sign-off run 95 minutes; `runs/make_signoff.rst`); the chip SDC sets no fanout limit, which the ECO sets for itself; the span computation in `flow/chip/weak_drivers.tcl` and the antenna loop and the final checks in the route, ECO, open-net, detour, mend and hold scripts are repeated rather than shared (only the legalization of changed cells is shared, in `flow/chip/edits.tcl`), and the mend and hold scripts repeat the session set-up of the ECO and detour scripts; the flows read the kit's standard-cell Liberty (0.1.4) and sign-off the platform's copy (0.1.3).

The RTL is frozen from this commit. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit (tully-ptr specification, section RTL freeze).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.305 ns (slow), hold +0.037 ns (fast), sign-off extraction | lane_full_5, lane_full_6 |
| Core clock, chip | 8.333 ns | current RTL after the ECO's func round only: sign-off (partial) setup -0.946 ns (slow, 14 endpoints, TNS -5.287 ns), hold -0.140 ns (fast, 20 fill paths); flow extraction -1.107 ns and -0.181 ns; routed before the ECO: -1.685 ns (768 endpoints). RTL before the window comparison's change, last final database: sign-off (partial) setup -0.855 ns (14 endpoints, TNS -3.43 ns), hold +0.064 ns; whole run ptr_full_3: setup -1.207 ns, hold +0.049 ns. All open in `signoff/pending` | ptr_ecof_t, chip_ecof_t, ptr_route_t, ptr_trim_1, ptr_full_3 |
| Shift mode, chip | 50 ns | setup met; current RTL after the ECO's func round: hold -0.140 ns (fast) on the same fill paths as func; RTL before the change, last final database: hold +0.064 ns (partial) | ptr_ecof_t, ptr_trim_1 |
| Forwarded transmit clock, one corner | window 3.5 / 2.0 ns | setup +0.682 ns, hold +1.988 ns (slow); +0.943 / +2.266 ns (fast), the flow's extraction | chip_hold_h1 |
| Sustained hit rate per end (`sustained_mhits`) | at least 16.6 M/s | 16.667 M/s | bench_ptr_prefix |
| Latency, completing hit register to cluster input | at most 12, equal in every lane | 10 in each of the four lanes | `make latency` |
| Core outline at freeze | 1.5 tall to wide, 53% | core 1723.68 x 2585.52 um (1.5000), die 2544.48 x 3409.56 um, 52.99% by the freeze netlist; OUTLINE PASS on the final database | `scripts/outline.py` on chip_detours_h |
| Function checks | bench, coverage 90%, mutants 85% and 70% | lane: bench, coverage (100% lines, 98.5% branches) and mutants (30 of 30, 19 of 20) pass; chip: bench 18 of 18 (with a window-edge test added for a surviving mutant), coverage (99.3% lines, 97.8% branches) and mutants (28 of 30, 15 of 20) pass on the current RTL | lane_full_3, function_ptr_w2 | |
| Scan shift | two chains within 5% | 5,057 and 5,056 cycles through lanes 0-1 and 2-3, 0.0% apart, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` on chip_detours_h |
| Four-state reset | no control output unknown | 206 ports over 1,199 cycles, none unknown | `scripts/four_state.sh` |
| Lane power at the workload | recorded | 2.503 mW, static IR drop 0.053% | lane_full_3, lane_full_4 |
| Chip power at the workload | recorded | 78.46 mW, IR PASS (static, chip level) | ptr_full_3 |
| Combined IR drop, both levels | at most 3% per rail | VDD 0.293%, VSS 0.201% at the lanes' worst points (lane plus chip at that lane); chip worst 10.50 mV on VDD and 2.95 mV on VSS; IR PASS | `scripts/ir_combined.py` on lane_full_6 and ptr_full_3 |
| Supply pad currents | within each pad's DC limit | core 37.6 mW: 7.8 mA per VDD or VSS pad of 747; I/O 40.9 mW: 2.5 mA per pad of 2,730; PADS PASS (limits from the LEFs, see `runs/chip_route.rst`) | `scripts/pad_currents.py` on ptr_full_3 |
| Flat timing, both levels | setup and hold met | setup -1.207 ns (36 endpoints), equal to sign-off; hold met (+0.037 ns fast); every path into and out of the lanes has slack; FLAT FAIL | `scripts/flat_timing.sh`, run final_h (`runs/flat_timing_final_h.rst`) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks); chip: whole run ptr_full_3 SIGNOFF FAIL (25 pass, 4 N/A, 4 open) on the detour stage's database of the RTL before the window comparison's change; partial runs since: ptr_trim_1 (clocks, parasitics, corners pass; slack and electrical open) and, on the current RTL, ptr_route_t on the routed database and ptr_ecof_t after the ECO's func round (parasitics and corners pass; slack, electrical and clock slew open); the routing limit open as before (`signoff/pending`) | lane_full_5, lane_full_6, lane_full_7, ptr_full_3, ptr_trim_1, ptr_route_t, ptr_ecof_t |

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
| `make test` | the CI set: unit tests, latency, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow to placement, `signoff run --early` at both levels, the floorplan check, the four-state simulation and the scripts' cases; ends with `N passed, N failed` |
| `make lane-place`, `make chip-place` | each level's flow to detailed placement; a stage reruns when its inputs' content changes |
| `make lane-gds`, `make chip-cts`, `make chip-groute`, `make chip-route`, `make chip-final`, `make chip-gds` | the later stages of each level; `chip-final` is the timing ECO on the extracted routes (`flow/chip/eco.tcl`, one round a mode), the routing of the nets that its buffers made (`flow/chip/route_opens.tcl`), the routing again of detoured nets on failing paths (`flow/chip/detours.tcl`), the mend stage for design-rule misses, weak drivers on failing paths and slow leaf clock nets, routed along the guides of a global route of every net (`flow/chip/mend.tcl`, `flow/chip/mend_route.tcl`), and a hold round after it (`flow/chip/mend_hold.tcl`) |
| `make signoff` | both levels to GDS (stages whose inputs are unchanged are kept), the `signoff` command at each with `--record`, then the own checks on the final layouts; the chip's stages from placement to GDS took about two and a half hours in runs chip_place_10 to chip_final_10, and from placement to detailed routing about three hours in chip_h (its detailed routing alone 151 minutes) |
| `bash tb/run.sh` | the twelve bench runs outside `signoff` |
| `make latency` | the per-lane latency bench |
| `bash scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
