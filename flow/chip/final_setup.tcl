source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# setup misses left after the crossing-hold stage and the clock detours, on the extracted routes
# the rules stage clocks a failing register later only by whole dlygate4sd3_1 cells (about 0.6 ns at the
# slow corner), and paths can fail after it: on chip_30's 9_rules the flow's extraction read -0.20 ns at
# u_cluster.ev_ghost[1] (0.50 ns of room after it, too little for a delay cell), -0.03 ns at
# u_cluster.r_charge_above[6] and -0.01 ns at two u_cluster.entry_used registers; in clean_2 the flow's
# extraction and sign-off's agreed on such a miss to 0.004 ns (runs/clean_2.rst).
# Here, in this order: gates on the failing paths move up a size (repair_timing with every move but
# sizing barred, so no net changes its pins and only resized cells route again); a register that still
# fails gets its clock later by sg13g2_buf_4 cells in series (about 0.13 ns each at the slow corner), as
# many as its miss and 0.05 ns need and the room after it allows at 0.15 ns each; sizing again for a
# margin of 0.03 ns; then hold with setup kept, and on branches (flow/chip/late.tcl). The changed nets route as in the trim stage.
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written, CHIP_MEND_OUT the
# database that flow/chip/mend_route.tcl writes; this session writes CHIP_MEND_OUT_edits and its guides.
set stage $::env(CHIP_STAGE)
set setup_out $::env(CHIP_MEND_OUT)
source $flow_dir/late.tcl
routed_session $stage func
set block [ord::get_db_block]
file mkdir $build/reports

proc setup_summary {when} { late_summary "final setup" $when }
setup_summary "on $stage, extracted"
remove_fillers
set before [cell_states]

# a pin by its full name, as the path ends print it, plain or with its brackets escaped
proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  return $pin
}

# failing endpoints, as the worst path to each lists them
proc failing_registers {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return [lsort -unique $names]
}
set failing [failing_registers]
puts "final setup: [llength $failing] endpoints fail setup: [lrange $failing 0 19]"

# sizing only; the resizer's cell swaps call the global router, which has no state on a routed database
# until an incremental global route starts (without it repair_timing stopped with signal 11 in
# grt::GlobalRouter::addDirtyNet); its end is never called, since write_edits_and_guides routes every
# net afresh
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -max_utilization 85
setup_summary "after sizing"

# a later clock in small steps where the paths after the register have room
set skewed 0
set skew_cells 0
foreach name [failing_registers] {
  set d [pin_of $name]
  if {![llength $d] || [get_property $d lib_pin_name] ne "D"} {
    puts "final setup: $name is no register's D pin, left"
    continue
  }
  set cell [get_cells -of_objects $d]
  set cell_name [get_full_name $cell]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    puts "final setup: $name is no scan flop's D pin, left"
    continue
  }
  set d_slack [late_number [get_property $d slack_max]]
  set q_slack [late_number [get_property [pin_of $cell_name/Q] slack_max]]
  set count [expr {min(4, int(ceil((0.05 - $d_slack) / 0.13)), int(floor(($q_slack - 0.1) / 0.15)))}]
  if {$count < 1} {
    puts [format "final setup: %s misses by %.3f ns, its Q pin has %.3f ns: no room for a later clock" $cell_name [expr {-$d_slack}] $q_slack]
    continue
  }
  set clock_pin [pin_of $cell_name/CLK]
  set iterm [sta::sta_to_db_pin $clock_pin]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    set buffer_name final_skew_${skewed}_$k
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_4"} {
      fail "no sg13g2_buf_4 in front of [get_full_name $clock_pin] after insert_buffer"
    }
    [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] setSigType CLOCK
  }
  incr skew_cells $count
  incr skewed
  puts [format "final setup: %s missed by %.3f ns with %.3f ns after it: %d sg13g2_buf_4 on its clock, now %.3f and %.3f ns" \
    $cell_name [expr {-$d_slack}] $q_slack $count [get_property $d slack_max] [get_property [pin_of $cell_name/Q] slack_max]]
}
puts "final setup: $skewed registers clocked later by $skew_cells buffers"
setup_summary "after useful skew"

# sizing again, for the margin on paths near zero (on chip_30's database the first pass and the skew left
# +0.01 ns)
repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -max_utilization 85
setup_summary "after sizing again"

# hold with setup kept, then on branches
repair_timing -hold -hold_margin 0.04 -max_utilization 85
setup_summary "after hold repair"
set branch [hold_on_branches final_setup 0.04]
puts "final setup: $branch delay cells on branches"
set left [failing_registers]
foreach name $left {
  puts [format "final setup: %s still fails by %.3f ns on the estimate" $name [expr {-[late_number [get_property [pin_of $name] slack_max]]}]]
}
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
lassign [unroute_changed $before {}] changed unrouted
puts "final setup: [llength $changed] cells new, resized or moved, $unrouted nets routed again"
setup_summary "legalized"
write_edits_and_guides $setup_out
