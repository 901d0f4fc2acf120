source [file join [file dirname [info script]] load.tcl]

# the nets that flow/chip/mend.tcl changed, routed along the guides of its global route of every net
# the detailed router keeps the wires that are there and routes the nets that have none; antenna rounds
# and fill follow, as in flow/chip/detours.tcl. CHIP_MEND_OUT names the database that this session
# writes, from CHIP_MEND_OUT_edits and its guides.
set out $::env(CHIP_MEND_OUT)
read_db $build/${out}_edits.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "mend route: $unrouted nets without wires"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
grt::read_guides $build/${out}.guide
set route_args [list -output_drc $reports/${out}_drc.rpt -output_maze $build/logs/${out}_maze.log -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  # the global router's state for the diodes' nets: every other net has its wires
  global_route -allow_congestion -critical_nets_percentage 10
  repair_antennas sg13g2_antennanp
  global_route -allow_congestion -critical_nets_percentage 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/antennas_$out.rpt

# every signal net has its wires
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
