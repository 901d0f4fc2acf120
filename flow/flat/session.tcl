set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}
file mkdir $out
set figures [open $out/figures.tsv w]

proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
  flush $figures
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# text that a command reports, written to a file and returned
proc capture {name script} {
  global out
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { append text "\nError: $message\n" }
  set lines [split $text \n]
  set stream [open $out/$name.log w]
  if {[llength $lines] > 5000} {
    puts $stream [join [lrange $lines 0 4999] \n]
    puts $stream "... [expr {[llength $lines] - 5000}] more lines left out"
  } else {
    puts -nonewline $stream $text
  }
  close $stream
  return $text
}

proc count_lines {text pattern} {
  regexp -all -line $pattern $text
}

# views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view [dict get {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
} $corner]
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set libraries [list $::env(FLAT_STDCELL_DIR)/sg13g2_stdcell_[dict get $view stdcell].lib \
  $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib]
foreach master $sram_masters {
  lappend libraries $kit/sg13g2_sram/lib/${master}_[dict get $view sram].lib
}
set stream [open $out/liberty.list w]
puts $stream [join $libraries \n]
close $stream
set text [capture liberty {
  foreach library $libraries { read_liberty $library }
}]
figure liberty_errors [count_lines $text {^Error}]

# both levels' netlists
# the lane is linked from its own netlist, so no Liberty view of it may be read here
set text [capture link {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_CHIP_NETLIST)
  link_design tully_ptr
}]
# the bond pads are layout cells of metal alone, with no timing view, so they link as black boxes
figure link_messages [expr {[count_lines $text {^(Warning|Error)}] - [count_lines $text {^Warning .* module bondpad_70x70 not found}]}]
if {[sta::top_instance] eq "NULL"} {
  figure done 0
  exit 1
}

set linked 0
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] && [get_property $cell ref_name] eq "tully_lane" && [get_property $cell is_hierarchical]} {
    incr linked
  }
}
figure lanes_linked $linked

set leaves 0
set black_boxes 0
set bond_pads 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} continue
  if {[[$inst cell] name] eq "bondpad_70x70"} {
    incr bond_pads
  } else {
    incr black_boxes
  }
}
$iterator finish
figure leaf_cells $leaves
figure black_boxes $black_boxes
figure bond_pads $bond_pads

# parasitics, the chip's first
# a lane's port nets join the chip's networks only when those already exist
set text [capture spef {
  read_spef $::env(FLAT_CHIP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}]
figure spef_messages [count_lines $text {^(Warning|Error)}]

# unannotated drivers
# a driver without loads, such as an unused SRAM output or Q_N or a dummy load of a tree, delays nothing.
# The net between a port and its pad's pad pin is the bond pad itself and has no wire in either view.
set text [capture annotation { report_parasitic_annotation -report_unannotated }]
set partial -
regexp {Found (\d+) partially unannotated} $text -> partial
figure partially_unannotated $partial
set names {}
set listed 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ partially} $line]} { set listed 0 }
  if {$listed && [regexp {^\s*(\S+)} $line -> name]} { lappend names $name }
  if {[regexp {^Found \d+ unannotated} $line]} { set listed 1 }
}
set dangling 0
set bond 0
set unannotated {}
foreach name $names {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set ports 1
    set pad 0
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      incr dangling
      continue
    }
    set ports [llength [get_ports -quiet -of_objects $net]]
    set pad [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
  }
  set loads 0
  set pad_loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical] || [get_full_name $other] eq $name} continue
    if {[get_property $other direction] ni {input inout}} continue
    incr loads
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $other] ref_name]]} { incr pad_loads }
  }
  if {!$loads && !$ports} {
    incr dangling
  } elseif {$ports && ($pad || $loads == $pad_loads)} {
    incr bond
  } else {
    lappend unannotated $name
  }
}
figure unannotated_dangling $dangling
figure unannotated_bond $bond
figure unannotated [llength $unannotated]
figure unannotated_first [join [lrange $unannotated 0 4] " "]
figure ports [llength [get_ports *]]

# constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set text [capture sdc { read_sdc $::env(FLAT_SDC) }]
figure sdc_misses [count_lines $text {not found|no valid objects|matches nothing|^Error}]
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { lappend ideal [get_name $clock] }
}
figure ideal_clocks [llength $ideal]

# slack
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack -$min_max]
  if {abs($worst) > 1e20} {
    figure ${check}_worst -
  } else {
    figure ${check}_worst [format %.3f $worst]
  }
  figure ${check}_tns [format %.3f [sta::total_negative_slack -$min_max]]
  set failing {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} { dict set failing [get_full_name [$end pin]] 1 }
  }
  figure ${check}_failing [dict size $failing]
}
capture setup {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
capture hold {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
capture violators {
  report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -digits 3
}

# paths across the lanes' edges
# into a lane through its input pins, out of it through its output pins
set crossing [open $out/crossing.tsv w]
puts $crossing "lane\tdirection\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach lane $lanes {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  foreach {direction through} [list in $inputs out $outputs] {
    foreach {check min_max} {setup max hold min} {
      set ends [find_timing_paths -path_delay $min_max -through $through -group_path_count 1 -endpoint_path_count 1]
      set slack ""
      foreach end $ends {
        if {$slack eq "" || [$end slack] < $slack} {
          set slack [$end slack]
          set start [get_full_name [get_property $end startpoint]]
          set stop [get_full_name [$end pin]]
        }
      }
      if {$slack eq ""} {
        puts $crossing "$lane\t$direction\t$check\t-\t-\t-"
      } else {
        puts $crossing "$lane\t$direction\t$check\t[ns $slack]\t$start\t$stop"
      }
    }
  }
}
close $crossing
capture crossing_paths {
  foreach lane $lanes {
    foreach min_max {max min} {
      report_checks -path_delay $min_max -through [get_pins $lane/*] -group_path_count 2 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3
    }
  }
}

# clock latency at the registers, the chip's against each lane's
set latency [open $out/latency.tsv w]
puts $latency "clock\tsinks\tcount\tmin_ns\tmean_ns\tmax_ns"
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  set arrivals {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {INF -INF ""}} continue
    set name [get_full_name $pin]
    if {[regexp {^(u_lane_\d)/} $name -> lane]} {
      dict lappend arrivals $lane $arrival
    } elseif {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend arrivals sram $arrival
    } else {
      dict lappend arrivals chip $arrival
    }
  }
  foreach kind [concat chip sram $lanes] {
    if {![dict exists $arrivals $kind]} continue
    set values [lsort -real [dict get $arrivals $kind]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $latency [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" [get_name $clock] $kind [llength $values] \
      [lindex $values 0] $mean [lindex $values end]]
  }
}

# arrival at each lane's clock input, where the chip's tree hands over
foreach lane $lanes {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ni {INF -INF ""}} { lappend arrivals $arrival }
  }
  if {[llength $arrivals]} {
    puts $latency [format "clk\t%s_clk_pin\t%d\t%.3f\t-\t%.3f" $lane [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $latency

figure done 1
close $figures
