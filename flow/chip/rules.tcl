source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl

# design-rule misses left after the trim stage, useful skew and hold, on the extracted routes
# the trim stage's design repair works on the estimate of the nets that it makes, and their routes came
# out longer: on its first database (run chip_trim_h1) partial sign-off run ptr_trim_1 found 8 pins over
# the slew limit (up to 2.744 ns on a lane input's net) and 4 over their capacitance limits (up to
# 689.8 fF on a buf_8 of the design repair, 338.7 fF on a cluster-unit flop). Each miss that the flow's
# extraction shows at the slow corner, scaled as sign-off scales it, gets a stronger driver: a buffer or
# inverter moves up a size (to 8, then 16), and any other driver gets a buffer that takes over its net
# (buf_8, buf_16 over 0.5 pF), placed beside it or, for a lane's output, at the lane's pin. Registers
# that miss setup where the paths after them have room are clocked later (below), and hold is repaired
# with setup kept, then on branches (flow/chip/late.tcl). The changed nets route as in the trim stage.
# CHIP_STAGE names the routed database, whose parasitics extract.tcl has written, CHIP_MEND_OUT the
# database that flow/chip/mend_route.tcl writes; this session writes CHIP_MEND_OUT_edits and its guides.
set stage $::env(CHIP_STAGE)
set rules_out $::env(CHIP_MEND_OUT)
source $flow_dir/late.tcl
routed_session $stage func
set block [ord::get_db_block]
file mkdir $build/reports
set slow [sta::find_scene slow]

proc rules_summary {when} { late_summary rules $when }
rules_summary "on $stage, extracted"

# the misses, as report_check_types lists them: pin, limit, value, slack
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set drivers {}
set net_cap {}
set pads 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line - name limit value slack]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {![llength $pin]} {
    if {[llength [get_ports -quiet $name]]} continue
    fail "report_check_types names $name, which is neither a pin nor a port"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { fail "no database pin for $name" }
  if {[[[$iterm getInst] getMaster] isPad]} {
    # the pads' board-facing pins, which sign-off holds to their delay tables' range
    incr pads
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq ""} { fail "net [$net getName] of $name has no driver" }
  dict lappend drivers [$net getName] "$name $value (at most $limit)"
  dict set net_cap [$net getName] [expr {[sta::Net_capacitance [get_nets -of_objects $pin] $slow max] * 1e12}]
}
puts "rules: [dict size $drivers] nets to mend, $pads pad pins left to sign-off's board-load rule"

remove_fillers
set before [cell_states]
set buffered 0
set resized 0
set left {}
dict for {name misses} $drivers {
  set net [$block findNet $name]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set cap_pf [dict get $net_cap $name]
  puts [format "rules: net %s of %s (%s), %.1f fF: %s" $name [$inst getName] $master [expr {$cap_pf * 1e3}] [join [lsort -unique $misses] "; "]]
  if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master - kind size]} {
    set to [expr {$size == 8 ? 16 : 8}]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$to]
    puts "  resized to sg13g2_${kind}_$to"
    incr resized
    continue
  }
  if {[[$inst getMaster] isPad] || [string match sg13g2_*_16 $master]} {
    lappend left $name
    puts "  left: its driver is a pad or drives 16 already"
    continue
  }
  set buffer [expr {$cap_pf > 0.5 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set cell_name rules_buf_$buffered
  if {[[$inst getMaster] isBlock]} {
    # a lane's output: the buffer goes to the pin, and the legalizer takes it to the nearest row outside
    lassign [$driver getAvgXY] - x y
  } else {
    lassign [$inst getLocation] x y
  }
  buffer_beside $driver $buffer $cell_name $x $y
  puts "  behind $cell_name ($buffer)"
  incr buffered
}
puts "rules: $resized drivers resized, $buffered buffers beside drivers, [llength $left] nets left"
rules_summary "after design rules"

# useful skew: a register whose D pin fails setup while the paths that it launches have room gets its
# clock later, by dlygate4sd3_1 cells in front of its clock pin (about 0.6 ns each at the slow corner,
# 0.25 ns at the fast one), as many as close its D pin's miss with 0.05 ns to spare and its Q pin's room
# allows at 0.7 ns each, two at most. On chip_trim_h1 the cluster unit's ghost-event and seed registers
# missed by 0.69 and 1.06 ns with 1.07 and 2.87 ns of room after them, and the second calibration unit's
# hit_time registers by up to 0.56 ns with over 5 ns after them; their query-register launchers sit about
# 1 ns later on the clock tree than the registers that capture them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set skewed 0
set skew_cells 0
set late {}
foreach cell [get_cells -hierarchical *] {
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set d [get_pins -quiet $name/D]
  set q [get_pins -quiet $name/Q]
  if {![llength $d] || ![llength $q]} continue
  set d_slack [late_number [get_property $d slack_max]]
  if {$d_slack >= 0.0} continue
  lappend late [list $name $d_slack [late_number [get_property $q slack_max]]]
}
foreach entry $late {
  lassign $entry name d_slack q_slack
  set count [expr {min(2, int(ceil((0.05 - $d_slack) / 0.6)), int(floor(($q_slack - 0.1) / 0.7)))}]
  if {$count < 1} {
    puts [format "rules: %s misses setup by %.3f ns, its Q pin has %.3f ns: no room for a later clock" $name [expr {-$d_slack}] $q_slack]
    continue
  }
  delay_chain [get_pins $name/CLK] $count rules_skew_$skewed 1
  incr skew_cells $count
  puts [format "rules: %s misses setup by %.3f ns with %.3f ns after it: %d delay cells on its clock, now %.3f and %.3f ns" \
    $name [expr {-$d_slack}] $q_slack $count [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/Q] slack_max]]
  incr skewed
}
puts "rules: $skewed registers clocked later by $skew_cells delay cells"
rules_summary "after useful skew"

# hold with setup kept, then on branches
repair_timing -hold -hold_margin 0.04 -max_utilization 85
rules_summary "after hold repair"
set branch [hold_on_branches rules 0.04]
puts "rules: $branch delay cells on branches"
lassign [unroute_changed $before {}] changed unrouted
puts "rules: [llength $changed] cells new, resized or moved, $unrouted nets routed again"
rules_summary "legalized"
write_edits_and_guides $rules_out
