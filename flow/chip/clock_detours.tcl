source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# clock nets that a late stage's route sent on detours, routed again
# The late stages route their changed nets along a global route of every net, and the detailed router
# may take up a neighbour's wires as well. In chip_30 the leaf net clknet_3_4__leaf_u_cluster.out_clk
# (a buf_16 and six flops within 290 um) went from 308 um of wire on 8_route to 2,354 um in the mend
# stage, 1,635 um of it on Metal5, and sign-off's clock check read a slew of 716 ps at its flops at the
# typical corner, against 150 ps (run ptr_so_30). Each clock net whose extracted wire capacitance at the
# slow corner is over three times the measure of flow/chip/detours.tcl (0.2 fF/um of twice its span plus
# 50 um) loses its wires here and routes again along a fresh global route. The tree's own nets reach up
# to 2.9 times that measure, since a tree's wire is longer than its span; on chip_30's 9_crossing the
# leaf net above stood at 4.0 times it, and a two-pin clock split net of the ECO, with 319 um of wire
# across a span of 19 um, at 3.8.
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written, CHIP_MEND_OUT the
# database that flow/chip/mend_route.tcl writes; this session writes CHIP_MEND_OUT_edits and its guides.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_MEND_OUT)
routed_session $stage func 0
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fF_per_um 0.2
set detours {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
  incr clock_nets
  set span [net_span_um $net]
  set wire_fF [expr {[sta::Net_wire_capacitance [get_nets [$net getName]] $slow max] * 1e15}]
  set limit_fF [expr {3.0 * $fF_per_um * (2.0 * $span + 50.0)}]
  if {$wire_fF > $limit_fF} {
    dict set detours [$net getName] $net
    puts [format "clock detour %s: %d pins, span %.1f um, wire %.1f fF over %.1f fF" \
      [$net getName] [llength [$net getITerms]] $span $wire_fF $limit_fF]
  }
}
puts "clock detours: $clock_nets clock nets, [dict size $detours] on detours lose their wires"

# guides from a global route of every net with no wire as an obstacle, as in the late stages
# (flow/chip/late.tcl): on chip_30 a global route with the routed wires as obstacles sent the leaf net
# above to 2,512 um, round the congested column west of the lanes
source $flow_dir/late.tcl
remove_fillers
dict for {name net} $detours { odb::dbWire_destroy [$net getWire] }
write_edits_and_guides $out
