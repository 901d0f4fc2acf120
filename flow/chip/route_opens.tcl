source [file join [file dirname [info script]] load.tcl]

# nets that the ECO made before its incremental global route began
# the ECO places its isolation and clock-split buffers before global_route -start_incremental, since an
# edit inside it left the parasitics inconsistent (EST-0104); the incremental route then does not know
# their new nets, which stayed without wires (464 nets in the sign-off trial ptr_pre on run
# chip_final_10a). Each signal net with two or more pins and no wire is reconnected inside a
# fresh global route, and the detailed router routes them.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_OPENS_OUT)
read_db $build/$stage.odb
read_corners
set_corner_rc
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
# fillers out, so that antenna diodes find room, and back in at the end
remove_fillers
set opens {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
  lappend opens [$net getName]
}
puts "[llength $opens] nets without wires: [lrange $opens 0 9]"
# a fresh global route gives every net its guides; the detailed router keeps the wires that are there
# and routes the nets that have none
if {[llength $opens]} {
  global_route -verbose -allow_congestion -critical_nets_percentage 10
  route_with_antennas $out
}

# every signal net now has its wires
check_all_routed
finish_stage $out
