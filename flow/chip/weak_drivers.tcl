# weak drivers on long nets
# the kit has one size only of a22oi, a221oi, nand3, nand4, o21ai, xor2, xnor2, mux4 and others, and
# repair_timing's rebuffering gives up on some of their nets (RSZ-0075), so an a22oi_1 was left driving
# 800 um of route (run chip_route_9); each drive-1 cell on a failing path whose net spans more than
# min_span_um gets a buf_8 beside it that takes over the whole net. The edit is made in the database,
# since insert_buffer stopped in its legalizer on this design; the caller legalizes and routes again.
proc isolate_weak_drivers {min_span_um max_paths} {
  set block [ord::get_db_block]
  set done {}
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set name [get_full_name $pin]
      set cut [string last / $name]
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]]
      if {$inst eq "NULL" || ![string match sg13g2_*_1 [[$inst getMaster] getName]]} continue
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} continue
      if {[llength [$net getBTerms]]} continue
      dict set done [$net getName] 1
      if {[net_span_um $net] >= $min_span_um} { lappend drivers $iterm }
    }
  }
  set count 0
  foreach iterm $drivers {
    set inst [$iterm getInst]
    buffer_beside $iterm sg13g2_buf_8 weak_iso_$count {*}[$inst getLocation]
    incr count
  }
  puts "isolated $count weak drivers on nets longer than $min_span_um um"
  return $count
}

# input pads on long nets
# an input pad's core pin drives at most 1.2 ns of slew by its Liberty, which the flows' repair did not
# hold: test_mode's pad drove its whole net at 2.2 ns (a sign-off trial on run chip_route_9's ECO), so
# each data input pad whose core net spans more than min_span_um gets a buf_8 beside it
proc isolate_input_pads {min_span_um} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_INPUT"} continue
    set outside [[$inst findITerm pad] getNet]
    if {$outside ne "NULL" && [llength [lmap bterm [$outside getBTerms] {
      expr {[$bterm getName] in $clock_ports ? 1 : [continue]}
    }]]} continue
    set iterm [$inst findITerm p2c]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] < 2} continue
    if {[net_span_um $net] < $min_span_um} continue
    # beside the pad's inner edge, inside the core
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], [$box yMin]))}]
    buffer_beside $iterm sg13g2_buf_8 pad_iso_$count $x $y
    incr count
  }
  puts "isolated $count input pads on nets longer than $min_span_um um"
  return $count
}

# clock nets over the fanout limit or too long
# the kit's Liberty allows a fanout of 8, on clocks too, and the tree builder left some of its buffers
# with up to 16 loads; some of its leaf nets also reach a flop that timing-driven placement put 500 um
# from the others, which gave clock slews of 430 ps at the typical corner (a sign-off trial on run
# chip_route_9's ECO). The loads of such a net go along 40 um strips and are cut into groups of at most
# limit loads whenever the next one lies more than gap_um away, each group behind a copy of the driver
# at its centre.
proc split_clock_nets {limit span_um gap_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver NULL
    set loads {}
    set flops 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set load [[[$iterm getInst] getMaster] getName]
        if {$load ne "sg13g2_antennanp"} { incr flops }
        if {$load ne "sg13g2_antennanp" && ![string match sg13g2_sdf* $load]} { set leaf 0 }
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      set strip [expr {$y / (40 * $dbu)}]
      lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $iterm $x $y]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    # only leaf nets, whose loads are all flops, are split for their length; the trunk is long by design
    if {$flops <= $limit && (!$leaf || $span <= $span_um)} continue
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set groups {}
    set group {}
    set members 0
    foreach entry $keyed {
      lassign $entry - - iterm x y
      set diode [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
      if {[llength $group]} {
        lassign [lindex $group end] - - - px py
        if {(!$diode && $members >= $limit) || abs($x - $px) + abs($y - $py) > $gap_um * $dbu} {
          lappend groups $group
          set group {}
          set members 0
        }
      }
      lappend group $entry
      if {!$diode} { incr members }
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set name clock_split_$count
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set cell [odb::dbInst_create $block $master $name]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $branch
      set sx 0
      set sy 0
      foreach entry $group {
        lassign $entry - - iterm x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $branch
      }
      $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  puts "split clock nets with $count buffers"
  return $count
}
