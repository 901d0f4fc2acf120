source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# hold in shift on the crossings, repaired on branches with func setup kept
# In shift and capture the link clocks come from the core clock through the clock muxes, so the paths
# from a link clock's registers into the core clock's become hold paths that only shift mode times, while
# func times them for setup alone (max_delay). The rules stage clocks registers later by func timing only:
# on run chip_final_t two delay cells on the clocks of calibration unit A's hit_0_charge registers left
# their paths from the receive FIFO's entries 0.22 ns short of hold at the fast corner in shift (sign-off
# run ptr_full_t). A shift session lists every hold path under the margin, pin by pin, and a func session
# puts delay cells in front of the first input pin back from the endpoint whose func setup slack leaves
# room for them; buffers and inverters near the slew limit are resized in the same session. Before the
# hold cells, that session takes out delay cells on func setup paths that fail, where the hold slack
# through each leaves room, and after them it resizes any driver near the slew limit.
# CHIP_CROSSING_PASS is paths or insert; CHIP_STAGE names the routed database, whose
# parasitics extract.tcl has written, CHIP_MEND_OUT the database that flow/chip/mend_route.tcl writes.
set stage $::env(CHIP_STAGE)
set pass $::env(CHIP_CROSSING_PASS)
set list_file $build/reports/${stage}_crossing_hold.txt
file mkdir $build/reports

# a dlygate4sd3_1 adds about 0.25 ns at the fast corner and 0.7 ns at the slow one
set margin 0.04
set fast_delay 0.25
set slow_delay 0.7
set setup_room 0.2
set stops {sg13g2_sdf* sg13g2_df* sg13g2_dl[hl]* sg13g2_*lgcp* sg13g2_IOPad* tully_lane RM_IHPSG13_*}

if {$pass eq "paths"} {
  read_db $build/$stage.odb
  read_corners
  set_corner_rc
  set ::clock_tree_built 1
  read_mode shift
  foreach corner {slow fast} {
    read_spef -corner $corner $build/parasitics/${stage}_$corner.spef
  }
  puts "crossing hold on $stage, shift, extracted"
  report_worst_slack -min
  # several paths to each endpoint, each by its own pins: with only the worst one listed, the delay cell
  # went on one input of an a21oi and the path through its other input, from u_fifo_a.entries[7][0], was
  # left 0.132 ns short of hold at u_config.word[0] (sign-off run crossing_x1 on clean_2); a later path
  # whose pins meet a branch already mended is skipped in the insert pass
  set lines {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 10 \
                      -unique_paths_to_endpoint -slack_max $margin] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend lines [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] [lreverse $pins]]
  }
  set stream [open $list_file w]
  foreach line $lines {
    puts $stream $line
    puts [format "crossing hold: %s at %.3f ns in shift" [lindex $line 0] [lindex $line 1]]
  }
  close $stream
  puts "crossing hold: [llength $lines] endpoints under $margin ns in shift"
  exit
}

if {$pass ne "insert"} { fail "CHIP_CROSSING_PASS is $pass, neither paths nor insert" }
set out $::env(CHIP_MEND_OUT)
source $flow_dir/late.tcl
routed_session $stage func
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $list_file]
set lines [split [string trim [read $stream]] \n]
close $stream
puts "crossing hold: [llength $lines] endpoints from the shift session"
remove_fillers
set before [cell_states]
late_summary crossing_hold "on $stage, extracted"

# delay cells on func setup paths that fail, taken out one at a time where the hold slack through the
# cell leaves its fast-corner delay and the margin: after the rules stage, four hold delay cells on the
# receive FIFO's crossing into u_scheduler.in_flight left it 0.186 ns short of setup, with 0.46 ns of
# hold slack through the first (sign-off run ptr_timing_2 on clean_2)
set block [ord::get_db_block]
set joined {}
set taken 0
for {set round 0} {$round < 8} {incr round} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne "clk"} continue
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} { lappend cells [get_full_name $cell] }
    }
  }
  set best ""
  set best_hold -1e9
  foreach name [lsort -unique $cells] {
    set hold [late_number [get_property [get_pins $name/X] slack_min]]
    if {$hold > $best_hold} {
      set best $name
      set best_hold $hold
    }
  }
  if {$best eq "" || $best_hold < $margin + $fast_delay + 0.05} break
  set inst [$block findInst $best]
  if {$inst eq "NULL"} { fail "delay cell $best is not in the database" }
  foreach term {A X} { lappend joined [[[$inst findITerm $term] getNet] getName] }
  puts [format "crossing hold: delay cell %s out, setup %.3f ns, hold %.3f ns through it" $best \
    [late_number [get_property [get_pins $best/X] slack_max]] $best_hold]
  set count [llength [$block getInsts]]
  remove_buffers $best
  if {[llength [$block getInsts]] != $count - 1} { fail "remove_buffers took more than $best" }
  incr taken
}
puts "crossing hold: $taken delay cells off failing setup paths"
late_summary crossing_hold "after delay cells out"
set inserted 0
set mended 0
set unmended {}
set done {}
foreach line $lines {
  if {$line eq ""} continue
  lassign $line endpoint slack pins
  set count [expr {max(1, min(3, int(ceil(($margin - $slack) / $fast_delay))))}]
  set need [expr {$count * $slow_delay + $setup_room}]
  set at ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[dict exists $done $name]} {
      set at done
      break
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$name ne $endpoint && [lsearch -glob $stops $ref] >= 0} break
    if {[late_number [get_property $pin slack_max]] > $need} {
      set at $pin
      break
    }
  }
  if {$at eq "done"} continue
  if {$at eq ""} {
    lappend unmended $endpoint
    puts [format "crossing hold: %s at %.3f ns: no input pin on its path has %.2f ns of func setup room" $endpoint $slack $need]
    continue
  }
  set at_name [get_full_name $at]
  set setup_before [get_property $at slack_max]
  delay_chain $at $count crossing_hold_$mended
  incr inserted $count
  dict set done $at_name 1
  puts [format "crossing hold: %s at %.3f ns gets %d delay cells before %s, func setup %.3f ns there, now %.3f ns" \
    $endpoint $slack $count $at_name $setup_before [get_property [get_pins $at_name] slack_max]]
  incr mended
}
puts "crossing hold: $inserted delay cells on $mended branches, [llength $unmended] endpoints left"
late_summary crossing_hold "after delay cells"

# buffers and inverters within 10% of the slew limit move up to size 8, other cells to their next drive
proc next_size {base size} {
  foreach larger {2 4} {
    if {$larger <= $size} continue
    set master [[ord::get_db] findMaster ${base}_$larger]
    if {$master ne "NULL"} { return $master }
  }
  return ""
}
# the flow's extraction put a buf_2 on 877 um of wire just under the limit, where sign-off read 2.567 ns
# against 2.507 (run ptr_full_t)
set_max_transition 2.25 [current_design]
tee -quiet -variable text {report_check_types -max_slew -violators}
set resized {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {![llength $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isPad]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set inst [$candidate getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $resized [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master - kind]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      dict set resized [$inst getName] 1
      puts "crossing hold: $name near the slew limit, [$inst getName] from $master to sg13g2_${kind}_8"
    } elseif {[regexp {^(sg13g2_[a-z0-9]+)_(1|2)$} $master - base size] && [set larger [next_size $base $size]] ne ""} {
      # other cells take the next drive of the same function: a nor3_1 at 2.529 ns against 2.507
      # (sign-off run ptr_timing_2 on clean_2)
      $inst swapMaster $larger
      dict set resized [$inst getName] 1
      puts "crossing hold: $name near the slew limit, [$inst getName] from $master to [$larger getName]"
    } else {
      puts "crossing hold: $name near the slew limit, driver [$inst getName] ($master) left"
    }
  }
}
puts "crossing hold: [dict size $resized] drivers resized for slew"
late_summary crossing_hold "after resizing"
lassign [unroute_changed $before $joined] changed unrouted
puts "crossing hold: [llength $changed] cells new, resized or moved, $unrouted nets routed again"
write_edits_and_guides $out
