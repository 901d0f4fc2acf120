Flat timing across both levels, run final_h
===========================================

Excerpt of build/flat/final_h/summary.rst (the inputs table left out), written by scripts/flat_timing.sh (FLAT FAIL on slack) in 80 s, while the whole sign-off run that wrote its inputs was still in its later checks. The chip is the final netlist and extracted SPEF of sign-off run ptr_full_3 (on 9_final of run chip_detours_h), the lanes the final netlist and SPEF of the lane's sign-off run lane_full_6; standard cells from the platform's Liberty, as sign-off reads them. Command::

    bash scripts/flat_timing.sh --label final_h --chip-netlist build/signoff/ptr/layout/final.v \
      --chip-spef build/signoff/ptr/parasitics/CORNER.spef --lane-netlist build/signoff/lane/layout/final.v \
      --lane-spef build/signoff/lane/parasitics/CORNER.spef --stdcell-dir $FLOW_HOME/platforms/ihp-sg13g2/lib

The 61 black boxes are the bond pads (``bondpad_70x70``, a layout cell with no timing view), and each session's one link warning names the first of them. Flat setup equals sign-off's at the chip level (-1.207 ns, 36 endpoints, all inside the cluster unit), hold is met at both corners, and every path into and out of the lanes has slack.

Slack
-----

=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
mode   corner           setup ns  setup TNS ns  setup failing  hold ns  hold TNS ns  hold failing  run time s
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
func   slow_1p08V_125C  -1.207    -13.402       36             0.081    0.000        0             77
func   fast_1p32V_m40C  0.955     0.000         0              0.037    0.000        0             78
shift  slow_1p08V_125C  12.446    0.000         0              0.081    0.000        0             66
shift  fast_1p32V_m40C  17.091    0.000         0              0.037    0.000        0             72
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========

Lane edges
----------

Worst paths through the lanes' input and output pins, over the four lanes.

=====  ===============  ====================  ===================  ======================  =====================
mode   corner           into lanes, setup ns  into lanes, hold ns  out of lanes, setup ns  out of lanes, hold ns
=====  ===============  ====================  ===================  ======================  =====================
func   slow_1p08V_125C  1.124 (u_lane_1)      0.206 (u_lane_3)     2.405 (u_lane_1)        0.361 (u_lane_0)
func   fast_1p32V_m40C  3.076 (u_lane_0)      0.118 (u_lane_3)     6.037 (u_lane_0)        0.044 (u_lane_1)
shift  slow_1p08V_125C  26.979 (u_lane_0)     0.206 (u_lane_3)     44.072 (u_lane_1)       0.361 (u_lane_0)
shift  fast_1p32V_m40C  28.743 (u_lane_0)     0.118 (u_lane_3)     47.704 (u_lane_0)       0.044 (u_lane_1)
=====  ===============  ====================  ===================  ======================  =====================

Clock latency
-------------

=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
mode   corner           clock  chip registers mean ns  chip registers max ns  lane clock pins ns  lane registers mean ns  lane minus chip ns
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
func   slow_1p08V_125C  clk    3.590                   5.185                  1.792 to 2.056      3.912                   +0.322
func   fast_1p32V_m40C  clk    1.544                   2.365                  0.771 to 0.948      1.663                   +0.119
shift  slow_1p08V_125C  clk    4.023                   5.185                  1.792 to 2.056      3.912                   -0.111
shift  fast_1p32V_m40C  clk    1.752                   2.365                  0.771 to 0.948      1.663                   -0.089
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

- link: func_slow, 1 warnings or errors in linking, see build/flat/final_h/func_slow/link.log
- link: func_slow, 61 black boxes
- slack: func_slow, setup -1.207 ns, TNS -13.402 ns, 36 endpoints failing
- link: func_fast, 1 warnings or errors in linking, see build/flat/final_h/func_fast/link.log
- link: func_fast, 61 black boxes
- link: shift_slow, 1 warnings or errors in linking, see build/flat/final_h/shift_slow/link.log
- link: shift_slow, 61 black boxes
- link: shift_fast, 1 warnings or errors in linking, see build/flat/final_h/shift_fast/link.log
- link: shift_fast, 61 black boxes

FLAT FAIL
