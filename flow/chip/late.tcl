# procedures shared by the late edit stages on the routed chip (flow/chip/trim.tcl, flow/chip/rules.tcl)
# each stage edits the database on its extracted parasitics, takes the wires off the nets that the
# edits changed, and writes the edited database with guides from a global route of every net, which
# flow/chip/mend_route.tcl then routes; flow/chip/mend.tcl does the same with its own copy of this code

proc late_summary {stage_name when} {
  puts "$stage_name $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "max slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
}

# legalize the new, resized and moved cells with the rest locked, and take the wires off their nets and
# off the nets named in more; returns the changed cells and the number of nets that lost their wires
proc unroute_changed {before more} {
  set block [ord::get_db_block]
  global_connect
  set changed [legalize_changed $before]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach name $more {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [list $changed [dict size $touched]]
}

# the edited database as it is, then, in this session alone, every signal wire off and a global route of
# all nets with the global-route stage's layer adjustments, whose guides the routing session reads
# (a global route on the routed database counts the wires as obstacles: run chip_mend_h0)
proc write_edits_and_guides {out} {
  global build
  set block [ord::get_db_block]
  write_stage ${out}_edits
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal3 0.2
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -verbose -allow_congestion -critical_nets_percentage 10 \
    -congestion_report_file $build/reports/congestion_${out}.rpt
  write_guides $build/${out}.guide
}

proc late_number {value} {
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

# hold on branches: for an endpoint under the margin, the walk goes back from it along the hold path, at
# each cell through the input with the least hold slack, to the first pin whose setup slack leaves room
# for a dlygate4sd3_1 (0.6 to 0.7 ns at the slow corner, 0.25 ns at the fast one), which goes in front
# of that pin; registers, latches, clock gates, pads and macros end the walk. Returns the number of delay
# cells.
proc hold_on_branches {stage_name margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stops {sg13g2_sdf* sg13g2_df* sg13g2_dl[hl]* sg13g2_*lgcp* sg13g2_IOPad* tully_lane RM_IHPSG13_*}
  set setup_room 0.85
  set branch 0
  set unmended {}
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    # the path ends' objects go stale at the next slack query, so the list is read out whole first
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    if {![llength $ends]} break
    set inserted 0
    foreach name [lsort -unique $ends] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set hold [late_number [get_property $pin slack_min]]
      if {$hold >= $margin} continue
      set at ""
      for {set depth 0} {$depth < 40} {incr depth} {
        if {[late_number [get_property $pin slack_max]] > $setup_room} {
          set at $pin
          break
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        set stop 0
        foreach pattern $stops {
          if {[string match $pattern $ref]} { set stop 1 }
        }
        if {$stop} break
        set next ""
        set least 1e9
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          set value [late_number [get_property $input slack_min]]
          if {$value < $least} {
            set least $value
            set next $input
          }
        }
        if {$next eq ""} break
        set pin $next
      }
      if {$at eq ""} {
        dict set unmended $name $hold
        continue
      }
      set iterm [sta::sta_to_db_pin $at]
      lassign [[$iterm getInst] getLocation] x y
      set cell_name ${stage_name}_hold_$branch
      puts [format "%s: %s (hold %.3f ns) gets %s before %s, setup %.3f ns there" $stage_name $name $hold $cell_name \
        [get_full_name $at] [get_property $at slack_max]]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $at] -load_pins $at \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr branch
      incr inserted
      dict unset unmended $name
    }
    late_summary $stage_name "after hold round $round on branches ($inserted delay cells)"
    if {!$inserted} break
  }
  dict for {name hold} $unmended {
    puts [format "%s: hold at %s stays %.3f ns: no pin back along its path has setup room" $stage_name $name $hold]
  }
  return $branch
}

# count dlygate4sd3_1 cells in series in front of pin, named prefix_0, prefix_1 and so on
# on a clock pin each new net is a clock net; insert_buffer numbers the names that it is given, so the net
# that now reaches the pin is checked to come from a delay cell
proc delay_chain {pin count prefix {on_clock 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set cell_name ${prefix}_$k
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    if {!$on_clock} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_dlygate4sd3_1"} {
      fail "no delay cell in front of [get_full_name $pin] after insert_buffer"
    }
    $net setSigType CLOCK
  }
}
