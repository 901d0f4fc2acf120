source [file join [file dirname [info script]] load.tcl]

read_db $build/6_cts.odb
read_corners
set_corner_rc
set ::clock_tree_built 1
read_mode func

# repair sees the same constraints as at the clock tree: scan_en free without its own hold, and the
# transmit outputs judged one corner at a time
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 2.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_false_path -to [get_ports {tx_data[*] tx_frame}]

# scan_out is low in func, where every mode holds scan_en at 0, but with scan_en free here the pads'
# 5 ns into 10 pF would be repaired against the 8.3 ns clk; shift times them at 50 ns
set_false_path -to [get_ports {scan_out[*]}]

set block [ord::get_db_block]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# diodes at the lanes' edges
# the lane's abstract has no antenna values, so a long chip wire onto a gate behind a lane input, or onto
# a gate that a lane output drives, breaks the rule unseen: each such net gets a diode beside its lane pin
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
proc place_diode {net x y} {
  global block diode index
  set inst [odb::dbInst_create $block $diode lane_diode_$index]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tully_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $net [expr {[$box xMin] - 2 * [$diode getWidth]}] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          place_diode $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
puts "placed $index diodes at lane edges"
global_connect
detailed_placement

# routing layers
# at 0.65 on Metal2 and 0.5 on Metal3 the gcells between the pad ring and the core and along the lanes'
# west edges kept no track, and 15,858 overflows stayed after the first passes; at 0.3 there the
# placement's congestion route had none
# at 0.3 and 0.15 (run chip_route_9) the west logic column's nets detoured: the a22oi_1 that begins the
# worst path drove 800 um of route to a buffer 298 um away, mostly on Metal4 and Metal5, and setup after
# detailed routing stayed at the global route's -2.25 ns; the detailed router then cleared every
# violation in 30 minutes, so the reserve comes down to 0.2 and 0.1, and the worst tenth of the nets by
# slack go first in the congestion rounds
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
file mkdir $build/reports
global_route -verbose -allow_congestion -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/congestion_global_route.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# electrical, setup and hold repair on the routes
# the routes read setup about 0.6 ns worse than the placement's estimate, on the reset tree's recovery
# and the cluster unit's window adders above all, so setup is repaired here too
# the incremental route's update stopped twice with GRT-0228, an edge usage of 65535 or 65534 (a count
# taken below zero) after repair had removed buffers inside it (run chip_groute_h: once after the rebuffer
# chains' removal, once after a setup repair that removed 13 buffers). So the setup repair inside it
# removes no buffers, the chains go outside it, and should its update still stop on that error, a fresh
# global route takes its place, which routes every net again
proc fresh_global_route {} {
  global_route -allow_congestion -critical_nets_percentage 10
  estimate_parasitics -global_routing
}
proc end_incremental_route {} {
  if {[catch {global_route -end_incremental -verbose -allow_congestion -critical_nets_percentage 10} message]} {
    if {![string match *GRT-0228* $message]} { error $message }
    puts "incremental route stopped ($message), fresh global route instead"
    fresh_global_route
  }
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100 -skip_buffer_removal
detailed_placement
end_incremental_route

# rebuffer chains removed between two incremental rounds, and a fresh global route gives the merged
# nets their routes before the last setup pass; nets that this pass clones are routed by the fresh
# route after the antenna repair below
source $flow_dir/rebuffer_chains.tcl
remove_rebuffer_chains fresh_global_route

global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
end_incremental_route

# antennas on the global routes
# chip_g's first detailed route ended clean after 47 minutes, and its antenna round then put in 426 diodes,
# after which four more passes of 25 minutes each were needed; diodes placed here on the global routes go
# into the router's first pass instead. The diode nets' guides from repair_antennas come without
# -allow_congestion, which the detailed router refuses on a congested route (DRT-0352), so a fresh global
# route with the same layer adjustments gives every net its guides again
# the detailed route still left 135 nets over the limit (run clean_1), and the antenna round after it took
# a second detailed route of 51 minutes, so the global routes are repaired with 30% of margin; the first
# detailed route of run fb_1 still left 161 nets over the limit
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
global_connect
global_route -verbose -allow_congestion -critical_nets_percentage 10 \
  -congestion_report_file $build/reports/congestion_global_route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose
global_connect
check_supply_pins
write_stage 7_global_route
