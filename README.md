# tully-ptr

tully-ptr is a dual-end MCP strip position-time reconstructor. It takes the hit streams of the two ends of 64 strips from two TDC front-end links, corrects each hit with its strip's calibration record, pairs the hits of the two ends in four pairing lanes, clusters the pairs over adjacent strips, and sends one word per cluster to the DAQ on a stall-controlled output link. It is a wire-bonded chip in IHP SG13G2 with a 120 MHz core clock, two levels (`tully_ptr`, the chip with its 61 pads, and `tully_lane`, the hardened lane placed four times), and twelve SRAM macros.

![tully_ptr routed, with seal ring and fill](runs/tully_ptr.png)

The routed lane is in `runs/tully_lane.png`.

The design is **not signed off**. The lane `tully_lane` is signed off: its whole run gives SIGNOFF PASS (runs lane_full_5 and, rebuilt from an empty build folder, lane_full_6 with the same figures; `runs/signoff.csv`). The chip's last whole sign-off run is ptr_full_2 on run chip_final_f2, which ends SIGNOFF FAIL: 24 checks pass (LVS, equiv, gatesim, bench, coverage, mutants, power, IR, levels among them), 4 are N/A, 5 are open in `signoff/pending` (slack, electrical, clocks, drc, routing) and rtl fails. The largest miss is setup, -2.302 ns on 19 endpoints inside the cluster unit; hold is met at every corner. The rtl check failed because synthesis merged two registers of the cluster unit that are equal in every reachable state. The RTL now takes the one from the other (tully-ptr specification, section RTL freeze), and sign-off's rtl check passes on the netlist of the next pass (run rtl_h, on its global-route database), so its row has left `signoff/pending`. That pass, chip_h, was rebuilt from an empty build folder on the current commit and is routed clean (flow extraction: setup -2.071 ns, TNS -59.90 ns, hold -0.248 ns, run chip_route_h); it has no ECO, GDS or sign-off run yet (`runs/chip_rework.rst`, section A pass from an empty build). chip_final_f2's database does not exist on this machine any more.

Since ptr_full_1 (frozen RTL), the cluster unit's RTL has three changes, two with timing reports and one with the sign-off rtl report as their reasons (tully-ptr specification, section RTL freeze), and the flow has gaps between abutting macros, a repaired test_mode net, a clock pad buffer, strips of Metal2 and Metal3 fill, removal of rebuffer chains after the global-route repair, an ECO whose incremental route keeps no layer reserve (`runs/chip_rework.rst`), and, since ptr_full_2, synchronizer stages placed side by side, antenna diodes placed on the global routes, and no buffer removal inside the global-route stage's incremental route. chip_final_f2 was placed and routed before these and the rebuffer-chain change, so a rebuild from this commit gives the chip_h pass.

Known weaknesses, besides the open sign-off items: the ECO's incremental global route counts the routed wires as obstacles and still sends some rerouted nets on detours through the west logic column (77 nets over twice their span plus 50 um in chip_f_eco_i0), which its repair does not see until the next extraction; the cluster unit's arrival registers were clocked about 1.1 ns after the entry flops that capture their paths in chip_groute_g (in chip_cts_h its gated trees end between 3.94 and 4.38 ns, not traced at the later stages); the bench's power-on step raises test_mode for 2 ns so that a two-state simulator sees the reset edge, which a board with test_mode tied low does not apply; `make signoff` has not run whole from a clean checkout: chip_h ran its build steps one at a time from an empty build folder, and a whole run would take longer than a session (the lane's sign-off run alone took 115 minutes, the chip's stages from synthesis to detailed routing about three hours; `runs/make_signoff.rst`); the chip SDC sets no fanout limit, which the ECO sets for itself; the span computation in `flow/chip/weak_drivers.tcl` and the antenna loop in the route, ECO and open-net scripts are repeated rather than shared; the flows read the kit's standard-cell Liberty (0.1.4) and sign-off the platform's copy (0.1.3).

The RTL is frozen from this commit. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit (tully-ptr specification, section RTL freeze).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, lane | 8.333 ns | setup +0.305 ns (slow), hold +0.037 ns (fast), sign-off extraction | lane_full_5, lane_full_6 |
| Core clock, chip | 8.333 ns | sign-off: setup -2.302 ns (slow, 19 endpoints, TNS -11.36 ns), open in `signoff/pending`; hold +0.059 ns (met); the flow's extraction after the ECO: setup -2.480 ns, hold +0.031 ns | ptr_full_2, chip_final_f2 |
| Shift mode, chip | 50 ns | sign-off: setup and hold met | ptr_full_2 |
| Forwarded transmit clock, one corner | window 3.5 / 2.0 ns | setup +0.723 ns, hold +2.018 ns (slow); +0.956 / +2.275 ns (fast) | chip_final_10a |
| Sustained hit rate per end (`sustained_mhits`) | at least 16.6 M/s | 16.667 M/s | bench_ptr_prefix |
| Latency, completing hit register to cluster input | at most 12, equal in every lane | 10 in each of the four lanes | `make latency` |
| Core outline at freeze | 1.5 tall to wide, 53% | core 1723.68 x 2585.52 um (1.5000), die 2544.48 x 3409.56 um, 52.99% by the freeze netlist; 56.66% of the core after the trees, repair and ECO, OUTLINE PASS | `scripts/outline.py` on chip_final_f2 |
| Function checks | bench, coverage 90%, mutants 85% and 70% | lane: bench, coverage (100% lines, 98.5% branches) and mutants (30 of 30, 19 of 20) pass; chip: bench 18 of 18, coverage (99.3% lines, 97.8% branches) and mutants (26 of 30, 15 of 20) pass on the current RTL | lane_full_3, function_ptr_h |
| Scan shift | two chains within 5% | 5,057 and 5,056 cycles through lanes 0-1 and 2-3, 0.0% apart, three lockup latches, SCAN PASS | `scripts/scan_shift.sh` on chip_final_f2 |
| Four-state reset | no control output unknown | 206 ports over 1,199 cycles, none unknown | `scripts/four_state.sh` |
| Lane power at the workload | recorded | 2.503 mW, static IR drop 0.053% | lane_full_3, lane_full_4 |
| Chip power at the workload | recorded | 78.56 mW; static IR drop 8.22 mV (0.68%) on VDD and 3.99 mV (0.33%) on VSS, IR PASS | ptr_full_2 |
| Combined IR drop, both levels | at most 3% per rail | VDD 0.296%, VSS 0.200% at the lanes' worst points (lane plus chip at that lane), IR PASS | `scripts/ir_combined.py` on lane_full_5 and ptr_full_2 |
| Supply pad currents | within each pad's DC limit | core 37.7 mW: 7.9 mA per VDD or VSS pad of 747; I/O 40.9 mW: 2.5 mA per pad of 2,730; PADS PASS (limits from the LEFs, see `runs/chip_route.rst`) | `scripts/pad_currents.py` on ptr_full_2 |
| Flat timing, both levels | setup and hold met | setup -2.302 ns (19 endpoints), equal to sign-off; hold met (+0.037 ns fast); every path into and out of the lanes has slack; FLAT FAIL | `scripts/flat_timing.sh`, run final_f2 (`runs/flat_timing_final_f2.rst`) |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 checks); chip SIGNOFF FAIL: 24 checks pass, 4 N/A, 5 open (slack, electrical, clocks, drc, routing, each in `signoff/pending`), rtl fails; the rtl check alone passes on the next pass's global-route netlist after the RTL fix | lane_full_5, lane_full_6, ptr_full_2, rtl_h |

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
| `make lane-gds`, `make chip-cts`, `make chip-groute`, `make chip-route`, `make chip-final`, `make chip-gds` | the later stages of each level; `chip-final` is the timing ECO on the extracted routes (`flow/chip/eco.tcl`, one round a mode) and the routing of the nets that its buffers made (`flow/chip/route_opens.tcl`) |
| `make signoff` | both levels to GDS (stages whose inputs are unchanged are kept), the `signoff` command at each with `--record`, then the own checks on the final layouts; the chip's stages from placement to GDS took about two and a half hours in runs chip_place_10 to chip_final_10, and from placement to detailed routing about three hours in chip_h (its detailed routing alone 151 minutes) |
| `bash tb/run.sh` | the twelve bench runs outside `signoff` |
| `make latency` | the per-lane latency bench |
| `bash scripts/check_floorplan.sh` | floorplan and scan targets of the placed levels |
