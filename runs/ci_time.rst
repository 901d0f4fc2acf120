CI time, run ci_fast_1
======================

``bash .ci/run`` from a clean clone took 2 h 0 min in run ci_check, the last clean CI run before this change, with every step run in turn at ``-j 4``. Almost all of it went to the two function runs (55 and 61 minutes). Each of them builds the chip bench three times with Verilator, once each for bench, coverage and mutants, since the lane's bench is the chip bench as well. One generated C++ file of 57 MB, the bench's initial block compiled as a coroutine, takes 17 to 18 minutes on one thread at ``-O1``, so make jobs cannot shorten a build. At ``-j 4`` to ``-j 8`` the sign-off command runs two of the three builds at a time and the third starts only when one ends, which doubles the run to about 38 minutes. From ``-j 9`` on it starts all three at once (runs probe_j8, probe_j9 and probe_j12).

The ``ci`` target now starts function_ptr, function_lane and mutant_proofs in the background at ``-j 9`` (``CI_FUNCTION_JOBS``), runs the other eleven steps one after another beside them, and waits for the three at the end. The commands, ``--only`` lists and self-tests are those of before. Run ci_fast_1, a fresh clone with an empty HOME and only ``PATH`` set, took 20 min 54 s and passed 14 of 14 steps.

``scripts/steps.sh`` times each step with the shell's ``time`` into ``build/ci/NAME.time`` and prints a table of start, wall and CPU seconds before the count line. A background step's wall time is now its own. Before, it ran to its join, so the 7,137 s of mutant_proofs in ci_check was the rest of the whole CI run and not the proofs' time (they take 13 to 14 minutes alone, run mp_1).

Schedule
--------

The foreground steps keep their order, because early_lane, floorplan_check and four_state read the placement and the synthesized netlist of lane_place, and early_ptr reads the netlist of chip_synth. The chip's synthesis takes the lane as a black box and reads none of its views. No lane views are built in CI, so early_ptr judges no lane path in either order. The function runs and the proofs read only sources.

=================  ===============  ======================================================
Step               Runs             Threads
=================  ===============  ======================================================
function_ptr       in background    three compiler threads for 18 minutes, then up to nine
function_lane      in background    three compiler threads for 18 minutes, then up to nine
mutant_proofs      in background    one (Yosys)
the other eleven   in turn, in the  up to four (Verilator builds, OpenROAD)
                   first 300 s
wait               at the end       joins the three background steps
=================  ===============  ======================================================

For 18 minutes the steps hold about eleven threads. In the last two to three minutes both function runs run their bench, coverage and mutant simulations at up to nine jobs each, so the machine is briefly oversubscribed.

No two steps write the same folder:

=================  ========================================================================
Step               Folders
=================  ========================================================================
function_ptr       ``build/ci/function_ptr``
function_lane      ``build/ci/function_lane``
mutant_proofs      ``build/mutant_check``, ``build/line_bound``
foreground steps   ``build/lane_rtl``, ``build/link_rtl``, ``build/core_rtl``, ``build/tb/latency``,
                   ``build/tully_lane``, ``build/tully_ptr``, ``build/ci/early_lane``,
                   ``build/ci/early_ptr``, ``build/check_floorplan``, ``build/four_state``,
                   ``build/gds_work``, ``build/equiv_rtl``, ``build/antenna_strict``
=================  ========================================================================

Results
-------

Times are wall seconds. The column "alone" gives the step without the rest of CI, and the CPU column gives user plus system seconds in ci_fast_1.

=================  ===========  ====================  ==========  ===========
Step               ci_check     alone                 ci_fast_1   CPU
=================  ===========  ====================  ==========  ===========
unit_lane          22           22 (chain_1)          22          62
unit_link          7            8 (chain_1)           8           21
unit_core          20           24 (chain_1)          36          71
latency            11           17 (chain_1)          17          40
lane_place         49           140 (chain_1)         59          95
early_lane         5            10 (chain_1)          9           20
chip_synth         22           28 (chain_1)          29          32
early_ptr          14           20 (chain_1)          19          45
floorplan_check    1            1 (chain_1)           1           1
four_state         16           18 (chain_1)          19          19
script_cases       87           90 (chain_1)          83          103
function_lane      3,310        1,215 at -j 9         1,254       3,615
                                (fl_j9)
function_ptr       3,633        2,256 at -j 6         1,228       4,082
                                (fp_j6)
mutant_proofs      7,137 to     809 (mp_1)            767         760
                   the end
whole run          about 7,200  n/a                   1,254       8,966
=================  ===========  ====================  ==========  ===========

The run's own lines:

::

  == function_ptr: pass in 1227 s
  == function_lane: pass in 1254 s
  == step times in s, 15 cores, load 8.59 9.68 9.19 at the end
  14 passed, 0 failed

The machine was shared during ci_fast_1. The load average was 3.50 at the start (other runs), between 7 and 15 during the run (peak 15.01 in the second minute, mostly 9 to 12) and 4.8 at the end. In 150 CPU minutes over 15 cores the steps need at least ten minutes, and the longest step, the function runs' single 18-minute compile, sets the run's time. CI cannot go much below 20 minutes unless the bench's generated C++ gets smaller.

Runs
----

==============  ===================================================================================
Run             What was run
==============  ===================================================================================
ci_check        the last clean CI run before this change, all steps in turn, ``-j 4``
fp_j6           function_ptr alone at ``-j 6``: 2,256 s, 4,160 CPU s, mutant build after the bench
                build
fl_j9           function_lane alone at ``-j 9``, held to six cores by ``taskset``: 1,215 s,
                3,601 CPU s
mp_1            the four mutant proof commands alone, in turn: 529, 38, 12 and 230 s
chain_1         the eleven foreground steps on the same six cores beside fl_j9: 378 s
probe_j8,       function_lane started at ``-j 8``, ``-j 9`` and ``-j 12`` and stopped after
probe_j9,       80 s: two, three and three Verilator builds at once
probe_j12
ci_fast_1       ``env -i HOME=(empty) PATH=... bash .ci/run`` in a fresh clone with this schedule:
                20 min 54 s, 14 passed, 0 failed
==============  ===================================================================================

Not checked
-----------

- ci_fast_1 ran once, on a shared machine. No run on an idle machine was made, and function_ptr at ``-j 9`` was only timed inside ci_fast_1.
- The clone of ci_fast_1 had no project lock beside it, so every sign-off step reported lock N/A, as ci_check did. The clones of fp_j6, fl_j9 and chain_1 did have it. There, the committed ``signoff/tully_ptr.limits.toml`` differs from the locked copy, so lock failed in all four sign-off steps. CI beside the lock fails on this until the locked file is committed.
- The last change to ``scripts/steps.sh``, which takes the wall time from the step's own time file, came after ci_fast_1. In that run the table gave mutant_proofs 1,254 s, the time to its join, while its time file gives 767 s. The change was tried on small cases only (passing, failing and unknown background steps).
- The alone times of the foreground steps (chain_1) were taken on six pinned cores next to fl_j9, so they are slower than in ci_fast_1, lane_place most of all.

Run ci_final_1 repeated the check on commit 7144e13, which carries the board-like reset of the bench and the flow changes of this pass, in a fresh clone beside the lock with an empty HOME, while the chip's ECO ran at low priority and two gate-level simulations ran beside it (load 12 to 16): 14 passed, 0 failed, 22 min 51 s. function_ptr took 1,371 s, function_lane 1,299 s and the mutant proofs 935 s.

Run ci_final_2 repeated it once more on commit 254bfa3, after the bench's last change, in the same way with the chip's ECO at low priority beside it (load about 8 to 10 at the start): 14 passed, 0 failed, 21 min 10 s.

Bench compile, run tb_split_1
-----------------------------

Sign-off run lane_so_2 failed its bench check: the bench's compile had not ended after 60 minutes (the check's time-out at the lane's patience of 3), on a machine that was routing the chip at twelve threads beside it. Every test was inlined into the one process that called it, so the generated C++ held one coroutine of 1.4 million lines (99 MB). The calibration loop of slow_core, unrolled by the simulator's compiler, gave 27 MB of it.

Each test now runs in a process of its own, which ``run_one`` starts through an event and waits for, and every ``for`` loop with a begin-end body carries ``unroll_disable`` (commit 422f191). The largest generated file is 11 MB (test_registers), and the build at sign-off's settings (``-O1``, three make jobs) took 2 min 56 s on the same loaded machine (run tb_split_1). The twelve runs' logs equal those of the previous bench line for line, apart from the simulator's run-time report. Run lane_so_3 then passed every check of the lane's sign-off. CI of commit 75d1c95, the first with this bench, passed in 35 min 16 s.

Run ci30 repeated the check on commit 4753b03, with the scheduler's second rule and the later_head cases, in a fresh clone beside the lock with an empty HOME, while the chip's detailed route ran at twelve threads and a sign-off run beside it: 14 passed, 0 failed, 25 min 32 s. function_ptr took 580 s, function_lane 384 s and the mutant proofs 1,532 s, which set the run's length.

CI of commit adc0ca3 (the same checks, documents changed since 4753b03) passed in 1,411 s (23 min 31 s).
