Flat timing across both levels, run final_c
===========================================

Excerpt of build/flat/final_c/summary.rst (the inputs table left out), written by scripts/flat_timing.sh (FLAT PASS) in 43 s, while the whole sign-off run that wrote its inputs was in its later checks. The chip is the final netlist and extracted SPEF of sign-off run ptr_full_c (on 9_final of run chip_cross_t), the lanes the final netlist and SPEF of the lane's sign-off run lane_full_7; standard cells from the platform's Liberty, as sign-off reads them. Command::

    bash scripts/flat_timing.sh --label final_c --chip-netlist build/signoff/ptr/layout/final.v \
      --chip-spef build/signoff/ptr/parasitics/CORNER.spef --lane-netlist build/signoff/lane/layout/final.v \
      --lane-spef build/signoff/lane/parasitics/CORNER.spef --stdcell-dir $FLOW_HOME/platforms/ihp-sg13g2/lib

Flat setup equals sign-off's at the chip level (+0.041 ns at the slow corner), hold is met at both corners (+0.037 ns at the fast one), and every path into and out of the lanes has slack. The 61 bond pads (``bondpad_70x70``, metal alone, with no timing view) link as black boxes; the script counts them apart from other black boxes and takes their link warning out of the link count, and any other black box or warning is still a miss (self-test 7 of 7, including an unknown lane cell). Before that change the same inputs gave FLAT FAIL on the bond pads alone.

Slack
-----

=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
mode   corner           setup ns  setup TNS ns  setup failing  hold ns  hold TNS ns  hold failing  run time s
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
func   slow_1p08V_125C  0.041     0.000         0              0.108    0.000        0             39
func   fast_1p32V_m40C  1.038     0.000         0              0.037    0.000        0             40
shift  slow_1p08V_125C  12.384    0.000         0              0.108    0.000        0             34
shift  fast_1p32V_m40C  17.053    0.000         0              0.037    0.000        0             35
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========

Lane edges
----------

Worst paths through the lanes' input and output pins, over the four lanes.

=====  ===============  ====================  ===================  ======================  =====================
mode   corner           into lanes, setup ns  into lanes, hold ns  out of lanes, setup ns  out of lanes, hold ns
=====  ===============  ====================  ===================  ======================  =====================
func   slow_1p08V_125C  0.942 (u_lane_1)      0.485 (u_lane_0)     3.099 (u_lane_0)        0.313 (u_lane_0)
func   fast_1p32V_m40C  3.188 (u_lane_2)      0.112 (u_lane_0)     6.160 (u_lane_0)        0.062 (u_lane_0)
shift  slow_1p08V_125C  27.229 (u_lane_2)     0.491 (u_lane_1)     44.766 (u_lane_0)       0.313 (u_lane_0)
shift  fast_1p32V_m40C  28.855 (u_lane_2)     0.183 (u_lane_1)     47.827 (u_lane_0)       0.062 (u_lane_0)
=====  ===============  ====================  ===================  ======================  =====================

Clock latency
-------------

=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
mode   corner           clock  chip registers mean ns  chip registers max ns  lane clock pins ns  lane registers mean ns  lane minus chip ns
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
func   slow_1p08V_125C  clk    3.546                   5.585                  1.716 to 1.813      3.792                   +0.246
func   fast_1p32V_m40C  clk    1.518                   2.498                  0.740 to 0.798      1.601                   +0.083
shift  slow_1p08V_125C  clk    3.976                   5.585                  1.716 to 1.813      3.792                   -0.184
shift  fast_1p32V_m40C  clk    1.724                   2.498                  0.740 to 0.798      1.601                   -0.123
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================

Linking and annotation
----------------------

Dangling drivers have no load and delay nothing. Bond nets join a port to its pad's pad pin and carry no wire in either view. Bond pads are metal alone and link as black boxes of their own count.

=====  ===============  =========  ===========  =============  ===========  =========  ========  =======  ==========  ============
mode   corner           bond pads  black boxes  SPEF messages  unannotated  bond nets  dangling  partial  SDC misses  ideal clocks
=====  ===============  =========  ===========  =============  ===========  =========  ========  =======  ==========  ============
func   slow_1p08V_125C  61         0            0              0            43         421       0        0           0
func   fast_1p32V_m40C  61         0            0              0            43         421       0        0           0
shift  slow_1p08V_125C  61         0            0              0            43         421       0        0           0
shift  fast_1p32V_m40C  61         0            0              0            43         421       0        0           0
=====  ===============  =========  ===========  =============  ===========  =========  ========  =======  ==========  ============

FLAT PASS
