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
read_db $build/$stage.odb
read_corners
set_corner_rc
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
# the same constraints as the ECO's func round
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 2.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_false_path -to [get_ports {tx_data[*] tx_frame}]
set_false_path -to [get_ports {scan_out[*]}]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/parasitics/${stage}_$corner.spef
}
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

set route_args [list -output_drc $reports/${out}_drc.rpt -output_maze $build/logs/${out}_maze.log -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_route -allow_congestion -critical_nets_percentage 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/antennas_$out.rpt

set left {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { lappend left [$net getName] }
}
if {[llength $left]} { fail "[llength $left] nets without wires: [lrange $left 0 9]" }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
check_placement -verbose
write_stage $out
write_def $build/$out.def
