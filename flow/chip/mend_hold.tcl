source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# hold after the mend stage
# flow/chip/mend.tcl moved clock drivers to their flops and split slow leaf nets, which moved clock
# arrivals: its routed database (run chip_mend_h1) missed hold by up to 0.113 ns at the fast corner, at
# the query registers' and input registers' ends of short paths. This round repairs hold in func mode on
# the extracted routes, as the ECO's hold repair does (flow/chip/eco.tcl), and routes the changed nets
# inside an incremental global route. CHIP_STAGE names the routed database, whose parasitics
# extract.tcl has written, CHIP_HOLD_OUT the database that this round writes.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_HOLD_OUT)
routed_session $stage func
set block [ord::get_db_block]
set reports $build/reports
puts "mend hold on $stage, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
set before [cell_states]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.0
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -start_incremental
# hold comes before setup here: the query registers' ends sit on the setup paths that still fail, and
# with setup kept (-setup_margin 0) the repair inserted 2 buffers for 82 endpoints (run chip_hold_h0)
repair_timing -hold -hold_margin 0.04 -allow_setup_violations -max_utilization 85
global_connect
set changed [legalize_changed $before]
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "mend hold: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
foreach inst $changed {
  set name [$inst getName]
  puts "  changed [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]\
    [expr {[dict exists $before $name] ? "was [dict get $before $name]" : "new"}]"
}
global_route -end_incremental -verbose -allow_congestion -critical_nets_percentage 10

route_with_antennas $out

check_all_routed
finish_stage $out
