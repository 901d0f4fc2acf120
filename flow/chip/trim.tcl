source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# last edits on the routed chip, on the extracted parasitics of the hold round's database, against the
# misses that partial sign-off run ptr_mend_1 listed on it (chip_hold_h1):
# - setup: the hold round, which let setup fail, put delay cells on paths that fail setup: four
#   dlygate4sd3_1 in series ahead of u_cluster.q_skip gave 2.52 ns of the worst path (-1.428 ns). Every
#   delay cell on a path that fails setup is taken out, and its hold is mended again below, on a branch
#   that setup allows.
# - setup: single-drive cells on failing paths that drive long nets (an a22oi_1 at 48 fF and an o21ai_1
#   at 40 fF, 0.53 and 0.77 ns, on the path to q_seed_ghost at -0.970 ns) get a buffer beside them that
#   takes over the long net; a buffer or inverter is resized instead. Every output pin whose setup slack
#   is negative counts, not only those on each endpoint's worst path: the query registers' selection
#   chains of the 32 entries run side by side, and with only the worst path buffered (run chip_trim_h1)
#   the next entry's chain became the worst path, with an a22oi_1 at 91 fF and an o21ai_1 at 65 fF.
# - design rules: repair_design as in the ECO's func round (slew up to 3.41 ns on the net of an inv_1
#   with seven loads over 725 um, capacitance up to 539 fF at the slow corner).
# - hold (-0.105 ns at the fast corner on three scan paths): hold repair with setup kept, then every
#   endpoint that it leaves under the margin gets a delay cell in front of the first pin, back along its
#   hold path, where setup has room for the cell's slow-corner delay.
# The changed nets lose their wires; guides come from a global route of every net, as in
# flow/chip/mend.tcl, and flow/chip/mend_route.tcl routes them. CHIP_STAGE names the routed database,
# whose parasitics extract.tcl has written, CHIP_MEND_OUT the database that mend_route.tcl writes; this
# session writes CHIP_MEND_OUT_edits and its guides.
set stage $::env(CHIP_STAGE)
set trim_out $::env(CHIP_MEND_OUT)
source $flow_dir/late.tcl
routed_session $stage func
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set slow [sta::find_scene slow]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_margin 0.04

proc trim_summary {when} { late_summary trim $when }
trim_summary "on $stage, extracted"
proc number {value} {
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}
# the path ends' objects go stale at the next slack query, so each list is read out whole first
proc failing_setup_pins {} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne "clk"} continue
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
  }
  return [lsort -unique $pins]
}

remove_fillers
set before [cell_states]

# delay cells on failing setup paths
set delay_cells {}
foreach pin [failing_setup_pins] {
  set pin [get_pins -quiet $pin]
  if {![llength $pin] || [get_property $pin direction] ne "output"} continue
  set cell [get_cells -of_objects $pin]
  if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
    lappend delay_cells [get_full_name $cell]
  }
}
set delay_cells [lsort -unique $delay_cells]
foreach name $delay_cells {
  set pin [get_pins $name/X]
  puts [format "trim: delay cell %s out, setup %.3f ns, hold %.3f ns through it" $name \
    [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]]
}
set joined {}
foreach name $delay_cells {
  foreach pin {A X} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "delay cell $name is not in the database" }
    lappend joined [[$inst findITerm $pin] getNet]
  }
}
set joined [lmap net $joined {$net getName}]
if {[llength $delay_cells]} {
  set count [llength [$block getInsts]]
  # remove_buffers with no instance strips every buffer, so it gets the names only when there are some
  remove_buffers {*}$delay_cells
  if {[llength [$block getInsts]] != $count - [llength $delay_cells]} {
    fail "remove_buffers took [expr {$count - [llength [$block getInsts]]}] cells for [llength $delay_cells] delay cells"
  }
}
trim_summary "after [llength $delay_cells] delay cells out"

# weak drivers on failing setup paths: every cell output pin with negative setup slack
set weak 0
set resized 0
# the scan-enable tree is left out: free in these constraints, with its input delay of 2 ns it misses
# its own max_delay at the scan-enable pins, which sign-off holds by case analysis in both modes
set scan_tree {}
set front [list [core_net_of_port scan_en]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [dict exists $scan_tree [$inst getName]]} continue
      dict set scan_tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set front $next
}
puts "trim: [dict size $scan_tree] buffers and inverters in the scan-enable tree, left out"
proc failing_outputs {} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0.0} { lappend pins $pin }
  }
  return $pins
}
for {set pass 0} {$pass < 3} {incr pass} {
  set mend {}
  foreach pin [failing_outputs] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_dlygate* [$master getName]]} continue
    if {[dict exists $scan_tree [[$iterm getInst] getName]]} continue
    set cap_fF [expr {[sta::Net_capacitance [get_nets -of_objects $pin] $slow max] * 1e15}]
    if {([string match *_1 [$master getName]] && $cap_fF > 20) || ([string match *_2 [$master getName]] && $cap_fF > 50)} {
      dict set mend [$net getName] [list $iterm $cap_fF]
    }
  }
  dict for {name entry} $mend {
    lassign $entry driver cap_fF
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $master - kind]} {
      puts [format "trim: %s (%s) at %.1f fF to %s_4" [$inst getName] $master $cap_fF $kind]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
      incr resized
      continue
    }
    set buffer [expr {$cap_fF > 60 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set cell_name trim_weak_$weak
    puts [format "trim: %s (%s) at %.1f fF behind %s (%s)" [$inst getName] $master $cap_fF $cell_name $buffer]
    buffer_beside $driver $buffer $cell_name {*}[$inst getLocation]
    incr weak
  }
  trim_summary "after weak driver pass $pass ([dict size $mend] drivers)"
}
global_connect

# design rules
# the smallest buffers and the delay cells are barred, as in the ECO's func round
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
trim_summary "after design repair"

# hold with setup kept
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
trim_summary "after hold repair"

# hold on branches, with the walk of flow/chip/late.tcl
set branch [hold_on_branches trim $hold_margin]
puts "trim: [llength $delay_cells] delay cells out, $weak buffers beside weak drivers, $resized resized,\
  $branch delay cells on branches"

# the nets that the removed delay cells joined: the one that is left has the pins of both
lassign [unroute_changed $before $joined] changed unrouted
puts "trim: [llength $changed] cells new, resized or moved, $unrouted nets routed again"
foreach inst $changed {
  set name [$inst getName]
  puts "  changed $name [[$inst getMaster] getName] [expr {[dict exists $before $name] ? "was [dict get $before $name]" : "new"}]"
}
trim_summary "legalized"
report_checks -path_delay max -group_path_count 5 -format end > $reports/${trim_out}_trim_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/${trim_out}_trim_hold.rpt

write_edits_and_guides $trim_out
