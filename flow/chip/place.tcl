source [file join [file dirname [info script]] load.tcl]

read_db $build/4_pdn.odb
read_corners
set_corner_rc
read_mode func
source $flow_dir/bands.tcl

set block [ord::get_db_block]

# the pads drive the board, so the resizer keeps off them and their board nets
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# the east channel beside the lanes and calibration SRAMs carries the east pads' wires to the south and
# middle bands, so cells only go there when the resizer needs a buffer
proc block_channel {} {
  global block dbu east_edge lanes_low_y0 north_y0 core_box
  set channel [odb::dbBlockage_create $block [expr {round($east_edge * $dbu)}] [expr {round($lanes_low_y0 * $dbu)}] \
    [$core_box xMax] [expr {round($north_y0 * $dbu)}]]
  $channel setSoft
}

# global placement, scan chains by location and electrical repair
# CHIP_REGIONS=1 holds the receive FIFOs and the receivers in placement regions (flow/chip/regions.tcl);
# at global route that gave -1.76 ns against -0.85 ns without them (trials fp_3 and fb_1), so the
# recipe places freely
if {[info exists ::env(CHIP_REGIONS)] && $::env(CHIP_REGIONS)} {
  source $flow_dir/regions.tcl
  # the resizer inside the timing-driven rounds stopped on the core reset net's buffering with regions
  # (RSZ-2008, trials fp_1 and pv11), so that net is left to the repair after placement
  set reset_net [get_nets -of_objects [get_pins u_reset_sync_core.u_bypass/X]]
  set_dont_touch $reset_net
  global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
  unset_dont_touch $reset_net
  remove_regions
  # the global placer counts a placement blockage against every region, wherever it lies (82,454 um2,
  # trial pv10), so the channel is blocked after it
  block_channel
} else {
  block_channel
  global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
}

# synchronizer stages side by side
# the global placer pulled each second stage towards the logic that reads it: the configuration unit's
# receive-link toggles had their second stages 665 um from their first, a long net that the
# metastability margin has to cross and that sign-off found at 403 fF on the first stage's Q (run
# ptr_full_2). Each second stage goes beside its first, and the placer's legalization finds it a site;
# the read path after the second stage is an ordinary timed path that repair buffers
set paired 0
foreach inst [$block getInsts] {
  if {![string match *u_stage_1 [$inst getName]]} continue
  set second [$block findInst [string range [$inst getName] 0 end-1]2]
  if {$second eq "NULL"} { fail "synchronizer [$inst getName] has no second stage" }
  lassign [$inst getLocation] x y
  $second setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr paired
}
puts "$paired synchronizers with their stages side by side"
source $flow_dir/scan.tcl
check_constrained func

# scan_en is left free for repair, timed as a clk input, so that its net gets buffered and the shift
# paths get repaired too
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 2.0 [get_ports scan_en]
# scan_out is low in func, where every mode holds scan_en at 0, and its chain ends on a link flop, whose
# path to the pad would be timed against clk here; shift times it at 50 ns
set_false_path -to [get_ports {scan_out[*]}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# test_mode holds the clock muxes and the reset bypass by case analysis in every mode, so the repair
# passes over its net, which sign-off's electrical check found at 2.7 ns of slew (run ptr_full_1): the
# case is lifted for one more repair, which buffers that net, and set again
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup repair at both corners, a second pass takes up the endpoints that the first one left
repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100
repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100

source $flow_dir/rebuffer_chains.tcl
remove_rebuffer_chains estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 5_place
