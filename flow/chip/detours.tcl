source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# nets on failing setup paths that the ECO's incremental route sent on detours, routed again
# The ECO's incremental global route counts the routed wires as obstacles, so some of the nets that it
# routes again go round the congested west logic column: in chip_final_h the o21ai_1 on the worst path
# (-3.179 ns) drove 269 fF into a two-pin net of 63 um span, which it drove at 106 fF before the ECO.
# Here each signal net on a failing func path at the slow corner whose extracted wire capacitance
# stands for more than twice its span plus 50 um of wire loses its wires; a fresh global route, in
# which the routed wires are not obstacles, gives every net its guides, and the detailed router keeps
# the wires that are there and routes the nets that have none, as flow/chip/route_opens.tcl does.
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written, CHIP_DETOURS_OUT the
# database that this stage writes.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_DETOURS_OUT)
routed_session $stage func 0
set block [ord::get_db_block]
set reports $build/reports
puts "detours on $stage, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

# wire capacitance per micron at the slow corner: Metal2 to Metal5 lie between 0.086 and 0.183 fF/um at
# nominal (set_corner_rc), and extract.tcl scales the slow corner by 1.12, so 0.2 fF/um stands for the
# lower routing layers; a net whose wire capacitance is over 0.2 fF/um times twice its span plus 50 um
# is taken to be on a detour
set fF_per_um 0.2
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set detours {}
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
puts "[llength $ends] failing func endpoints at the slow corner"
foreach path_end $ends {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set cut [string last / $name]
    set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $detours [$net getName]]} continue
    if {[llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
    set span [net_span_um $net]
    set wire_fF [expr {[sta::Net_wire_capacitance [get_nets [$net getName]] $slow max] * 1e15}]
    set limit_fF [expr {$fF_per_um * (2.0 * $span + 50.0)}]
    if {$wire_fF > $limit_fF} {
      dict set detours [$net getName] $net
      puts [format "detour %s: driver %s (%s), %d pins, span %.1f um, wire %.1f fF over %.1f fF, slack %.3f ns" \
        [$net getName] [$inst getName] [[$inst getMaster] getName] [llength [$net getITerms]] $span $wire_fF \
        $limit_fF [get_property $path_end slack]]
    }
  }
}
puts "[dict size $detours] nets on detours lose their wires"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
# fillers out, so that antenna diodes find room, and back in at the end
remove_fillers
if {[dict size $detours]} {
  dict for {name net} $detours { odb::dbWire_destroy [$net getWire] }
  global_route -verbose -allow_congestion -critical_nets_percentage 10
  route_with_antennas $out
}

check_all_routed
finish_stage $out
