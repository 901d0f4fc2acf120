Flat timing across both levels, run final_f2
============================================

Excerpt of build/flat/final_f2/summary.rst, written by scripts/flat_timing.sh (FLAT FAIL on slack) in 38 s, while the whole sign-off run that wrote its inputs was still in its later checks. The chip is the final netlist and extracted SPEF of sign-off run ptr_full_2 (on 9_final of run chip_final_f2), the lanes the final netlist and SPEF of the lane's sign-off run lane_full_5; standard cells from the platform's Liberty, as sign-off reads them. Command::

    bash scripts/flat_timing.sh --label final_f2 --chip-netlist build/signoff/ptr/layout/final.v \
      --chip-spef build/signoff/ptr/parasitics/CORNER.spef --lane-netlist build/signoff/lane/layout/final.v \
      --lane-spef build/signoff/lane/parasitics/CORNER.spef --stdcell-dir $FLOW_HOME/platforms/ihp-sg13g2/lib

The 61 black boxes are the bond pads (``bondpad_70x70``, a layout cell with no timing view), and each session's one link warning names the first of them. Flat setup equals sign-off's at the chip level (-2.302 ns, 19 endpoints, all inside the cluster unit), hold is met at both corners, and every path into and out of the lanes has slack.

Slack
-----

=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
mode   corner           setup ns  setup TNS ns  setup failing  hold ns  hold TNS ns  hold failing  run time s
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
func   slow_1p08V_125C  -2.302    -11.361       19             0.108    0.000        0             37
func   fast_1p32V_m40C  1.014     0.000         0              0.037    0.000        0             38
shift  slow_1p08V_125C  12.676    0.000         0              0.108    0.000        0             34
shift  fast_1p32V_m40C  17.151    0.000         0              0.037    0.000        0             33
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========

Lane edges
----------

Worst paths through the lanes' input and output pins, over the four lanes.

=====  ===============  ====================  ===================  ======================  =====================
mode   corner           into lanes, setup ns  into lanes, hold ns  out of lanes, setup ns  out of lanes, hold ns
=====  ===============  ====================  ===================  ======================  =====================
func   slow_1p08V_125C  1.471 (u_lane_0)      0.204 (u_lane_3)     1.100 (u_lane_0)        0.422 (u_lane_1)
func   fast_1p32V_m40C  3.143 (u_lane_0)      0.103 (u_lane_1)     5.558 (u_lane_0)        0.092 (u_lane_1)
shift  slow_1p08V_125C  27.165 (u_lane_2)     0.204 (u_lane_3)     42.767 (u_lane_0)       0.423 (u_lane_1)
shift  fast_1p32V_m40C  28.810 (u_lane_0)     0.103 (u_lane_1)     47.225 (u_lane_0)       0.092 (u_lane_1)
=====  ===============  ====================  ===================  ======================  =====================

Clock latency
-------------

=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
mode   corner           clock  chip registers mean ns  chip registers max ns  lane clock pins ns  lane registers mean ns  lane minus chip ns
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
func   slow_1p08V_125C  clk    3.404                   4.966                  1.684 to 1.786      3.774                   +0.370
func   fast_1p32V_m40C  clk    1.481                   2.274                  0.736 to 0.804      1.609                   +0.127
shift  slow_1p08V_125C  clk    3.763                   4.966                  1.684 to 1.786      3.774                   +0.011
shift  fast_1p32V_m40C  clk    1.662                   2.274                  0.736 to 0.804      1.609                   -0.053
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================

Linking and annotation
----------------------

Dangling drivers have no load and delay nothing. Bond nets join a port to its pad's pad pin and carry no wire in either view.

=====  ===============  ===========  =============  ===========  =========  ========  =======  ==========  ============
mode   corner           black boxes  SPEF messages  unannotated  bond nets  dangling  partial  SDC misses  ideal clocks
=====  ===============  ===========  =============  ===========  =========  ========  =======  ==========  ============
func   slow_1p08V_125C  61           0              0            43         421       0        0           0
func   fast_1p32V_m40C  61           0              0            43         421       0        0           0
shift  slow_1p08V_125C  61           0              0            43         421       0        0           0
shift  fast_1p32V_m40C  61           0              0            43         421       0        0           0
=====  ===============  ===========  =============  ===========  =========  ========  =======  ==========  ============

Misses
------

- link: func_slow, 1 warnings or errors in linking, see build/flat/final_f2/func_slow/link.log
- link: func_slow, 61 black boxes
- slack: func_slow, setup -2.302 ns, TNS -11.361 ns, 19 endpoints failing
- link: func_fast, 1 warnings or errors in linking, see build/flat/final_f2/func_fast/link.log
- link: func_fast, 61 black boxes
- link: shift_slow, 1 warnings or errors in linking, see build/flat/final_f2/shift_slow/link.log
- link: shift_slow, 61 black boxes
- link: shift_fast, 1 warnings or errors in linking, see build/flat/final_f2/shift_fast/link.log
- link: shift_fast, 61 black boxes

FLAT FAIL
