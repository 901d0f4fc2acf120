source [file join [file dirname [info script]] load.tcl]

# timing ECO on a routed database, one mode a session
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written, CHIP_ECO_MODE the mode
# (func: design rules, setup and hold; shift: hold, the paths that only the shift clocks show) and
# CHIP_ECO_OUT the database that this round writes
set stage $::env(CHIP_STAGE)
set mode $::env(CHIP_ECO_MODE)
set out $::env(CHIP_ECO_OUT)
routed_session $stage $mode
set block [ord::get_db_block]
set reports $build/reports
puts "ECO $mode on $stage, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
source $flow_dir/edits.tcl
remove_fillers
set before [cell_states]
if {$mode eq "func"} {
  # weak drivers, input pads on long nets and clock nets over the fanout limit or too long first: a driver's new
  # net is a few microns long, and the long net keeps its extracted wire, now driven by the buffer; an
  # edit inside the incremental global route left its parasitics inconsistent (EST-0104), so these
  # buffers are placed before it starts
  source $flow_dir/weak_drivers.tcl
  # the kit's fanout limit of 8, which sign-off holds on every net, clocks too
  set_max_fanout 8 [current_design]
  set edits [isolate_weak_drivers 100 400]
  incr edits [isolate_input_pads 200]
  incr edits [split_clock_nets 8 450 150]
  if {$edits} {
    global_connect
    legalize_changed $before
    puts "ECO $mode after $edits buffers for weak drivers, input pads and clock nets"
    report_worst_slack -max
    report_tns
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# no reserve on any layer: the global router counts the routed wires as obstacles, so in the west logic
# column it saw gcells of two to four free tracks and sent rerouted nets on long detours. With the
# reserve of the global-route stage (0.2 and 0.1), the nor4_2 net on the worst path of run chip_f went
# from 230 to about 900 um and a clock split net of 282 um span to 2,456 um (-4.059 ns after the ECO
# against -2.01 before it). A fresh global route after the incremental one made it worse (287 nets
# longer than twice their span plus 50 um), and guides over each net's pin box left the detailed router
# at 2,300 violations after five passes; without the reserve the incremental route's overflow fell from
# 57 to 26 (run chip_f_eco_i0)
set_global_routing_layer_adjustment Metal2-Metal3 0.0
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -start_incremental
if {$mode eq "func"} {
  # the smallest buffers and the delay cells are barred from design and setup repair: repair_design
  # took buf_1 as fanout buffer on the setup-critical selection path, at 366 fF, and with buf_1 and
  # buf_2 barred it took dlygate4sd3_1 (runs chip_final_10 and chip_final_10b)
  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.03 -max_utilization 85 -repair_tns 100
  unset_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
}
repair_timing -hold -hold_margin 0.03 -max_utilization 85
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
puts "ECO $mode: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -verbose -allow_congestion -critical_nets_percentage 10

# detailed route of the touched nets and antenna rounds, then fill
route_with_antennas $out
finish_stage $out
