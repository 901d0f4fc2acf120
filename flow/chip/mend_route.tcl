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
# the session read guides and has no global route of its own, so each antenna round starts with one
route_with_antennas $out 1

# every signal net has its wires
check_all_routed
finish_stage $out
