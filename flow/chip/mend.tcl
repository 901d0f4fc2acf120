source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# last edits on the routed database, on its extracted parasitics, against the misses that sign-off run
# ptr_full_3 listed on the detour stage's database (chip_detours_h):
# - design rules: a driver whose net's capacitance reaches 90% of its Liberty limit, or whose net
#   carries a slew over 90% of the library's 2.507 ns, at the slow corner (29 capacitance and 22 slew
#   misses, up to 688.9 fF on a configuration flop and 3.31 ns on a net into a lane);
# - setup: a drive-1 or drive-2 cell on a failing func path that drives more than 45 or 90 fF (an
#   o21ai_1 at 172 fF and a nor2_2 at 316 fF on the two worst paths, -1.207 and -0.850 ns);
# - clock slew: leaf clock nets whose flop clock pins see more than 0.16 ns at the slow corner, about
#   0.13 ns at the typical one, where sign-off allows 150 ps (55 pins over, up to 668 ps on split nets of
#   three to five flops spread over 300 um and routed over 900 to 1,400 um).
# A buffer or inverter that misses is resized to drive 8; any other driver gets a buf_8 beside it that
# takes over its whole net (buf_16 above 1.5 pF). A slow clock net routes again; one whose driver lies
# beyond radius_um of all its flops has the driver moved to their centre, and otherwise the flops beyond
# radius_um go in groups of at most eight within radius_um of each other behind a copy of the driver at
# their centre. The changed cells are legalized with the rest locked and their nets lose their wires.
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written; CHIP_MEND_OUT names
# the database that flow/chip/mend_route.tcl writes, and this session writes the edited database
# (CHIP_MEND_OUT_edits) and the guides for it.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_MEND_OUT)
routed_session $stage func 0
set block [ord::get_db_block]
set reports $build/reports
set slow [sta::find_scene slow]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc mend_summary {when} {
  puts "mend $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "max slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
}
mend_summary "on $stage, extracted"

# output pins' capacitance limits from the slow corner's Liberty, the library default where a pin has none
set cap_limit {}
set stream [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set default_cap_pf 0.3
set cell ""
while {[gets $stream line] >= 0} {
  if {[regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line - value]} { set default_cap_pf $value }
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line - cell]} continue
  if {$cell ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line - value] && ![dict exists $cap_limit $cell]} {
    dict set cap_limit $cell $value
  }
}
close $stream
if {[dict size $cap_limit] < 50} { fail "read [dict size $cap_limit] capacitance limits from the slow corner's Liberty" }
set slew_limit_ns 2.5074

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# the timing graph's net of each database net, found from the timing side, since database names keep
# escapes that get_nets would read otherwise
set sta_nets {}
foreach snet [get_nets *] {
  set net [sta::sta_to_db_net $snet]
  if {$net ne "NULL" && $net ne ""} { dict set sta_nets [$net getName] $snet }
}
proc sta_net {net} {
  if {![dict exists $::sta_nets [$net getName]]} { fail "net [$net getName] has no timing graph net" }
  return [dict get $::sta_nets [$net getName]]
}

# the drivers to mend: name -> reason
set mend {}
# design rules on every signal net that a cell drives, ports' nets aside
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] < 2} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set snet [sta_net $net]
  set cap_pf [expr {[sta::Net_capacitance $snet $slow max] * 1e12}]
  set limit_pf [expr {[dict exists $cap_limit [$master getName]] ? [dict get $cap_limit [$master getName]] : $default_cap_pf}]
  set slew 0.0
  foreach pin [get_pins -of_objects $snet] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$cap_pf > 0.9 * $limit_pf || $slew > 0.9 * $slew_limit_ns} {
    dict set mend [$net getName] [format "rules: %s (%s) %.1f fF of %.0f, slew %.2f ns" \
      [[$driver getInst] getName] [$master getName] [expr {$cap_pf * 1e3}] [expr {$limit_pf * 1e3}] $slew]
  }
}
# weak drivers on failing setup paths
# paths captured by clk only: with both corners loaded the forwarded transmit clock mixes them
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne "clk"} continue
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[dict exists $mend [$net getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set cap_fF [expr {[sta::Net_capacitance [sta_net $net] $slow max] * 1e15}]
    if {([string match *_1 [$master getName]] && $cap_fF > 45) || ([string match *_2 [$master getName]] && $cap_fF > 90)} {
      dict set mend [$net getName] [format "setup: %s (%s) %.1f fF, slack %.3f ns" [[$iterm getInst] getName] \
        [$master getName] $cap_fF [get_property $path_end slack]]
    }
  }
}

# slow leaf clock nets
set radius_um 60
set radius [expr {$radius_um * $dbu}]
set slow_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set flops {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[$iterm getInst] getMaster]
    if {![string match sg13g2_sdf* [$load getName]]} continue
    lappend flops $iterm
  }
  foreach pin [get_pins -of_objects [sta_net $net]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {![llength $flops] || $worst <= 0.16} continue
  lappend slow_clocks [list $net $driver $master $flops $worst]
}

remove_fillers
set before [cell_states]
set resized 0
set buffered 0
dict for {name reason} $mend {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  puts "mend $name: $reason"
  if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master - kind]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
    incr resized
    continue
  }
  set cap_pf [expr {[sta::Net_capacitance [sta_net $net] $slow max] * 1e12}]
  set buffer [[ord::get_db] findMaster [expr {$cap_pf > 1.5 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
  buffer_beside $driver [$buffer getName] mend_buf_$buffered {*}[$inst getLocation]
  incr buffered
}
puts "mend: $resized drivers resized, $buffered buffers beside drivers"

set split 0
set split_nets 0
set moved 0
set reroute {}
foreach entry $slow_clocks {
  lassign $entry net driver master flops worst
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $radius} { lappend far [list $iterm $x $y] }
  }
  puts [format "clock net %s: %d flops, worst slew %.3f ns, %d beyond %d um of its driver" [$net getName] \
    [llength $flops] $worst [llength $far] $radius_um]
  # a net whose flops all lie near its driver was sent on a detour: it routes again
  dict set reroute [$net getName] $net
  if {![llength $far]} continue
  incr split_nets
  # a driver that lies away from all its flops moves to their centre, so that they keep their depth in the tree
  if {[llength $far] == [llength $flops]} {
    set cx 0
    set cy 0
    foreach entry $far {
      lassign $entry iterm x y
      incr cx $x
      incr cy $y
    }
    [$driver getInst] setLocation [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
    incr moved
    continue
  }
  # groups: each seeded by the far load that lies furthest from the driver, with the loads within the
  # radius of the seed
  while {[llength $far]} {
    set far [lsort -integer -decreasing -index 3 [lmap entry $far {
      lassign $entry iterm x y
      list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    lassign [lindex $far 0] - sx sy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {[llength $group] < 8 && abs($x - $sx) + abs($y - $sy) <= $radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far [lmap entry $rest {lrange $entry 0 2}]
    set name clock_mend_$split
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    set cx 0
    set cy 0
    foreach entry $group {
      lassign $entry iterm x y
      incr cx $x
      incr cy $y
      $iterm disconnect
      $iterm connect $branch
    }
    $cell setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr split
  }
}
puts "mend: $split_nets slow clock nets mended, $moved drivers moved to their flops' centre, $split buffers for far flops"

global_connect
set changed [legalize_changed $before]
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set touched [dict merge $touched $reroute]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "mend: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"

# guides from a global route of every net
# a global route on the routed database counts the routed wires as obstacles and routes only the nets
# that have none: in a first trial of this stage (run chip_mend_h0) it gave the 245 nets 376,293 um, about
# 1,500 um a net, and a clock net of four flops 300 um apart went round the lanes and through the pad
# ring. The database with the changed nets unrouted is written as it is, every signal wire is then taken
# off in this session alone, and a global route of all nets, with the global-route stage's layer
# adjustments, writes the guides; flow/chip/mend_route.tcl routes the changed nets along them.
write_stage ${out}_edits
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -verbose -allow_congestion -critical_nets_percentage 10 \
  -congestion_report_file $reports/congestion_${out}.rpt
write_guides $build/${out}.guide
