Flat timing across both levels, run groute_8
=============================================

Excerpt of build/flat/groute_8/summary.rst, written by scripts/flat_timing.sh (FLAT FAIL on slack). The chip is 7_global_route.odb of run chip_groute_8 with global-route parasitics, since its detailed routing had not ended; the lanes are the routed lane's final netlist and extracted SPEF from its whole sign-off run. Standard cells from the platform's Liberty, as sign-off reads them.

Slack
-----

=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
mode   corner           setup ns  setup TNS ns  setup failing  hold ns  hold TNS ns  hold failing  run time s
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========
func   slow_1p08V_125C  -1.751    -53.612       61             0.108    0.000        0             28
func   fast_1p32V_m40C  0.835     0.000         0              -0.053   -0.053       1             29
shift  slow_1p08V_125C  11.583    0.000         0              0.035    0.000        0             24
shift  fast_1p32V_m40C  16.595    0.000         0              -0.080   -0.336       13            24
=====  ===============  ========  ============  =============  =======  ===========  ============  ==========

The flow's stage timing (flow/chip/stage_timing.tcl) of the same database and SDC, with the lanes by their Liberty views, and the mean clock arrival at the lanes' registers in each.

=====  ===============  =============  ==============  ============  =============  ======================  =========================
mode   corner           flat setup ns  stage setup ns  flat hold ns  stage hold ns  flat lane registers ns  Liberty lane registers ns
=====  ===============  =============  ==============  ============  =============  ======================  =========================
func   slow_1p08V_125C  -1.751         -2.248          0.108         0.167          4.056                   4.125
func   fast_1p32V_m40C  0.835          0.818           -0.053        -0.089         1.696                   1.814
shift  slow_1p08V_125C  11.583         11.528          0.035         -0.026         4.056                   4.125
shift  fast_1p32V_m40C  16.595         16.556          -0.080        -0.127         1.696                   1.814
=====  ===============  =============  ==============  ============  =============  ======================  =========================

Lane edges
----------

Worst paths through the lanes' input and output pins, over the four lanes.

=====  ===============  ====================  ===================  ======================  =====================
mode   corner           into lanes, setup ns  into lanes, hold ns  out of lanes, setup ns  out of lanes, hold ns
=====  ===============  ====================  ===================  ======================  =====================
func   slow_1p08V_125C  0.808 (u_lane_0)      1.057 (u_lane_2)     2.326 (u_lane_3)        0.310 (u_lane_1)
func   fast_1p32V_m40C  5.110 (u_lane_0)      0.578 (u_lane_0)     5.965 (u_lane_3)        0.073 (u_lane_1)
shift  slow_1p08V_125C  43.495 (u_lane_3)     1.057 (u_lane_2)     32.043 (u_lane_1)       0.310 (u_lane_1)
shift  fast_1p32V_m40C  47.184 (u_lane_3)     0.578 (u_lane_0)     40.255 (u_lane_1)       0.073 (u_lane_1)
=====  ===============  ====================  ===================  ======================  =====================

Clock latency
-------------

=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
mode   corner           clock  chip registers mean ns  chip registers max ns  lane clock pins ns  lane registers mean ns  lane minus chip ns
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================
func   slow_1p08V_125C  clk    3.842                   4.921                  1.943 to 2.123      4.056                   +0.214
func   fast_1p32V_m40C  clk    1.657                   2.357                  0.808 to 0.922      1.696                   +0.039
shift  slow_1p08V_125C  clk    4.343                   4.921                  1.943 to 2.123      4.056                   -0.287
shift  fast_1p32V_m40C  clk    1.908                   2.357                  0.808 to 0.922      1.696                   -0.212
=====  ===============  =====  ======================  =====================  ==================  ======================  ==================

