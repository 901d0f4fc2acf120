# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

## Status

The design is **not signed off**, and release 1.0 is not declared. The lane passes its whole sign-off. The chip's rebuild on the new scheduler fails sign-off by 0.186 ns of setup, 0.132 ns of hold in shift and 0.022 ns of slew. The changed crossing-hold stage mends the setup and slew misses on a copy of the database; the shift hold is still open.

- The hit scheduler takes the two ends in time order: a hit waits while the other FIFO's head is an earlier hit that cannot be taken, and an end-B hit waits while the end-A head is a waiting configuration word. Before, pairs were lost with no counter behind an output stall and at a core clock slower than the links. The order of the two heads is registered, so two new hit heads wait one cycle (commits eb5941d and a652d14, `runs/scheduler_order.rst`). The bench gained the cases that showed the loss (stall_pairs, slow_core) and a directed case for the end-A wait (config_order). The first two failed on the old scheduler (run tb_pre) and all pass on the new one (tb_fix). `scan_in` is timed 0 to 4 ns after the `clk` edge in every mode, as the interface gives.
- The bench runs each test in a process of its own and unrolls no loop. Before, the lane's sign-off failed its bench check because the compile was still running at the 60-minute time-out (run lane_so_2). The compile now takes 3 minutes instead of 50 or more (run tb_split_1, `runs/ci_time.rst`).
- Lane: whole sign-off on commit 422f191, SIGNOFF PASS with 28 checks passing and 6 not applicable (run lane_so_3). Setup is +0.128 ns, hold +0.028 ns and power 2.474 mW, the same figures as lane_so_1 on the same layout. Bench 15 of 15; mutants 30 of 30 and 20 of 20; 100% of lines and 98.52% of branches.
- Chip: the rebuild clean_2, from an empty build folder on the flow of a652d14, went through every stage to a GDS that passes the kit's density deck and the main deck in three windows (`runs/clean_2.rst`). Sign-off's timing of its final database (run ptr_timing_2) fails in three places:
  - setup -0.186 ns on the receive FIFO's crossing into the scheduler's time order, through four hold delay cells that the hold stage put there;
  - hold -0.132 ns in shift at `u_config.word[0]` and `[1]`, where the crossing-hold stage mended one branch and did not time shift again;
  - slew 2.529 ns against 2.507 at one `nor3_1`, which the crossing-hold stage left, since it resized only buffers and inverters.

  The whole sign-off of that layout (run ptr_so_2) fails on those two checks, slack and electrical, and on record, whose figures are still clean_1's; 28 checks pass, among them drc, lvs, routing, bench 18 of 18, gate-level 24 of 24, coverage (99.30% of lines, 97.82% of branches), mutants, IR drop (VDD 0.94%) and power (79.1 mW). It ran without `--record`, since the chip is not signed off.
- The crossing-hold stage now takes delay cells off failing setup paths where their hold slack allows it, and it resizes any driver near the slew limit (commit 3ae759d). Run on a copy of clean_2's `9_rules.odb` (run crossing_x1), it left sign-off's timing with setup at +0.003 ns and no slew miss. Two shift hold misses remain, at `u_config.word[0]` and `[1]`, -0.132 ns (`runs/clean_2.rst`). The build folder still holds clean_2's final database; the changed stage has not yet run in the chain itself.
- The routing row top_layer is not on `signoff/pending`: the floorplan puts the signal ports on the pad cells' Metal5 terminals (trial m5_1, `runs/port_pins.rst`). Sign-off's routing check passes on clean_2 (ptr_so_2).
- Own checks on clean_2's final layout: SCAN PASS (chains of 5,059 and 5,058 cycles), FOUR-STATE PASS, OUTLINE PASS and GDS FINISH PASS. The mutant proofs and the line bound pass on the RTL (4 of 4 proved, 2 of 2 proved, self-tests refuted 5 of 5 and 2 of 2), and the latency bench gives 10 cycles in each lane. On ptr_so_2's output, IR PASS and PADS PASS; flat timing of both levels gives FLAT FAIL with the same two misses as sign-off (setup -0.186 ns, shift hold -0.132 ns).

Open, in the order of the work left:

- The shift hold at `u_config.word[0]` and `[1]`. The missing 0.17 ns at the fast corner must go on the branch from `u_fifo_a.entries[7][0]`, where func setup has about 0.64 ns of room, less than a `dlygate4sd3_1` takes at the slow corner. The crossing-hold stage lists only the worst path of each endpoint, and it does not time shift again after its edits. Then `make chip-gds` with the changed stage, the whole sign-off again with `--record`, the own checks that read sign-off's output (flat timing, combined IR drop, pad currents, the bus plan's tables, the bonding list, the strict antenna deck), and `make handoff`.
- The post-route chain took 5.5 hours in clean_2, against 2.3 hours for the detailed route. Each of its stages routes again with antenna rounds, and which stages no longer change anything has not been measured.
- `make signoff` from a clean checkout in one invocation within five hours.
- CI has not been timed with the faster bench build. The last CI run passed in 59 minutes (commit 3ac16a6).
- `signoff run --release` has not been run at either level.

Known weaknesses:

- Mutants 25, 99 and 105 of the chip's mutant sample survive (run ptr_so_2: 29 of 30 and 18 of 20 caught; mutant 3, which survived function_ptr_1, is caught by config_order, and sign-off proves mutant 94 equivalent). `tests/mutants/check.py` proves for each, by a one-cycle induction in Yosys, that its unit's outputs do not change, with each macro modelled by a read word that is free in every cycle. The proofs of 25 and of the second part of 105 take as given that the cluster unit's hold line never holds more than 32 entries, which `tests/mutants/line_bound.py` proves of the chip from reset (`runs/mutant_proofs.rst`).
- The hold stage lets setup fail, and the trim stage takes out only the delay cells on paths that fail when it runs. A path that fails after the rules stage keeps its delay cells until the crossing-hold stage, which takes them out only where hold allows.
- The crossing-hold stage times shift only before its edits and lists only the worst path of each endpoint, so a delay cell on one branch can leave a sibling branch short (the shift-hold miss above).
- The rules stage judges useful skew in func alone, and the crossing-hold stage after it mends what that breaks in shift. Sign-off judges the skew's delay cells in front of clock pins only as ordinary cells.
- The ECO's incremental global route counts the routed wires as obstacles and can send rerouted nets on detours through the west logic column. The detour stage mends only the detoured nets on failing setup paths.
- The chip SDC sets no fanout limit; the ECO sets its own. A trial that set one and barred the smallest buffers from placement was worse at global route (run chip_fan_t).
- The bench applies reset as a board does: rst_n falls at time zero with every clock running, and test_mode and scan_en stay low in every func run (only the test named test_mode raises test_mode). Every run that starts its registers at 0 passes at both levels (bench_lane_1, bench_ptr_1, tb_run_1, latency_1, four_state_1, ci_final_1), and the lane's gate-level runs pass from random starts too (gatesim_lane_1, 24 of 24). The chip's gate-level runs from random starts did not (gatesim_ptr_1, 11 of 24 items). A two-state simulator can start the core reset synchronizer already released at 0, and then no reset edge reaches the registers behind a closed clock gate; no board-side sequence tried fixed that (a longer reset, two pulses, a later fall). So in a run started from random values (Verilator's `+verilator+rand+reset+2`), and only there, the bench still raises test_mode for 2 ns at power-on. With that the chip's gate-level runs pass 24 of 24 (gatesim_ptr_2).
- At a core clock below the links' word rate, the scheduler's wait cycle after each take costs capacity when both ends hold hits. At 40 MHz the bench's bursts dropped 4,107 of 12,800 hits, against 2,420 before the time order, and every one was counted (run tb_fix). At the rated 120 MHz the chip keeps the full rate of both links.
- The bench has 12 runs, the most that sign-off's design check takes, so the new cases share runs: stall_pairs runs first in the stall run, config_order first in the 40 MHz run, and the two mixed runs became one run of two mixed sequences from seed 4 (seed 5 is no longer used).
- The bus plan's tables (`doc/bus_plan.rst`), the bonding list in `runs/` and the hand-off (`runs/handoff.rst`) are those of clean_1's databases. The tables report neither slew nor coupling, nor mode shift.
- The chip's timing models in the hand-off carry no arc from `tx_clk` to `tx_clk_out`, because the forwarded clock is a generated clock on that port (`runs/handoff.rst`).
- The strict antenna deck (`scripts/antenna_strict.sh`) has not run on clean_2's GDS: it takes over two hours. Its last pass is clean_1's.

## Targets and results

Every target of the tully-ptr specification against its measured figure. The commit is the one whose files made the run: for the databases of clean_1 it is the commit of their flow, a24035c, which clean_1 rebuilt bit for bit, and for clean_2 it is a652d14. Rows that name only clean_1's runs were not measured again on clean_2. Slack is at the slow corner for setup and the fast corner for hold, in mode func unless stated.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.128 ns, hold +0.028 ns | lane_so_1 (clean_2) | a652d14 |
| Core clock, chip | 8.333 ns | clean_2: setup -0.186 ns on the FIFO B crossing into the scheduler, in func; with the changed crossing-hold stage +0.003 ns (crossing_x1). clean_1, on the old scheduler: setup +0.041 ns, hold +0.063 ns | ptr_so_2, crossing_x1, ptr_full_c | a652d14, 3ae759d, a24035c |
| Link clocks `rx_a_clk`, `rx_b_clk`, `tx_clk` | 10 ns | setup +1.450, +2.214 and +2.545 ns; hold +0.146, +0.147 and +0.075 ns | corr_1 (flow timing with sign-off's Liberty, equal to sign-off on its 100 worst paths) | a24035c |
| Uncertainties | setup 0.25 ns on `clk`, 0.30 ns on the link clocks; hold 0.05 ns | as limited; sign-off's sdc check passes | ptr_full_c | a24035c |
| Receive window | data valid 3.0 ns before to 2.0 ns after the forwarded clock | setup +2.21 ns, hold +1.24 ns at the slow corner; +2.52 and +1.64 ns at the fast one | ptr_full_c | a24035c |
| Transmit window into 10 pF | 3.5 ns before to 2.0 ns after `tx_clk_out` | +0.876 and +1.985 ns at the slow corner; +1.038 and +2.271 ns at the fast one | corr_1 | a24035c |
| Shift mode, chip | 50 ns (20 MHz) | clean_2: hold -0.132 ns at `u_config.word[0]` and -0.102 ns at `[1]`, the same in crossing_x1; clean_1: setup +12.384 ns, hold +0.063 ns | ptr_so_2, crossing_x1, ptr_full_c | a652d14, 3ae759d, a24035c |
| Scan chains | two, within 5% of each other | 5,059 and 5,058 cycles through lanes 0-1 and 2-3, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` on clean_2 | a652d14 |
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
| Function checks, chip, new scheduler | as above | bench 18 of 18, 99.30% of lines, 97.82% of branches, mutants 29 of 30 and 18 of 20 (mutant 3 caught by config_order); gate-level 24 of 24; the lane's bench 15 of 15, mutants 30 of 30 and 20 of 20, 100% of lines, 98.52% of branches | ptr_so_2, lane_so_3 | 422f191 |
| Four-state reset | no control output unknown | 12 output words, none with unknown bits, FOUR-STATE PASS | `scripts/four_state.sh` on 3ae759d | 3ae759d |
| Flat timing, both levels | setup and hold met | setup +0.041 ns, hold +0.037 ns, FLAT PASS | final_c | d8a3dd9 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks, 6 not applicable); chip SIGNOFF FAIL on slack and electrical (clean_2), 28 other checks passing and record failing, since `runs/signoff.csv` still holds clean_1's figures | lane_so_3, ptr_so_2 | 422f191 |
| `make signoff` from a clean checkout | one invocation, both levels, every own check, within five hours | about 7.5 h in two invocations, 13 of 14 steps, the 14th passed alone after a fix | clean_1, clean_1b | a24035c |
| CI | 20 minutes aimed at, 180 at most | 59 min 13 s on commit 3ac16a6, passed; not yet timed with the faster bench build | CI of 3ac16a6 | 3ac16a6 |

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
