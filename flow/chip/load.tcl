set flow_dir [file dirname [file normalize [info script]]]
set build $::env(CHIP_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

proc read_views {} {
  global platform kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_lef $::env(CHIP_LANE_LEF)
}

proc read_corners {} {
  global platform kit sram_masters
  define_corners slow fast
  set views {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C lane CHIP_LANE_LIB_SLOW}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C lane CHIP_LANE_LIB_FAST}
  }
  dict for {corner view} $views {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $view stdcell].lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $view sram].lib
    }
    read_liberty -corner $corner $::env([dict get $view lane])
  }
}

# layer resistance and capacitance are the platform's fit to extraction, scaled by 11% up for the
# max-RC slow corner and down for the min-RC fast corner
proc set_corner_rc {} {
  set layers {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
  }
  foreach {corner scale} {slow 1.11 fast 0.89} {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance [expr {2.0e-3 * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] \
      -capacitance [expr {1.73072e-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] \
      -capacitance [expr {1.44812e-04 * $scale}]
  }
}

proc fail {message} {
  puts "CHIP-GATE FAIL: $message"
  exit 1
}

# read one mode's SDC and stop on any name in it that matches nothing
proc read_mode {mode} {
  global flow_dir
  set ::SIGNOFF_MODE $mode
  tee -quiet -variable log "read_sdc $flow_dir/tully_ptr.sdc"
  puts $log
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects|matches nothing).*$} $log]
  if {[llength $misses]} {
    fail "tully_ptr.sdc in mode $mode names objects that match nothing:\n[join $misses \n]"
  }
}

proc check_constrained {mode} {
  set errors [sta::check_timing_cmd 1 1 0 1 1 1 1]
  if {[llength $errors]} {
    set lines {}
    foreach error $errors {
      lappend lines [lindex $error 0] {*}[lrange [lrange $error 1 end] 0 9]
    }
    fail "mode $mode is not fully constrained:\n[join $lines \n]"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail "[llength $open] supply pins have no net, first [lrange $open 0 9]"
  }
}

# the pad cell whose pad pin carries a port
proc pad_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name for the pad ring" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT}} {
      return [$iterm getInst]
    }
  }
  fail "port $name reaches no pad cell"
}

# the net between a signal pad and the core
proc core_net_of_port {name} {
  foreach iterm [[pad_of_port $name] getITerms] {
    if {[[$iterm getMTerm] getName] in {p2c c2p}} {
      return [$iterm getNet]
    }
  }
  fail "the pad of $name has no core pin"
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# parasitics of a routed stage
# extracted with the kit's rules and scaled as sign-off scales them, 12% up at the slow corner and down
# at the fast one
proc load_extracted {stage corner} {
  global build kit
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  file mkdir $build/parasitics
  set nominal $build/parasitics/${stage}_[pid].spef
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  file delete $nominal
  set spef $build/parasitics/${stage}_${corner}_[pid].spef
  set stream [open $spef w]
  puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"]
  close $stream
  read_spef $spef
  file delete $spef
}

# detailed route of a routed stage's changed nets, then up to three antenna rounds
# each round's diode nets get their guides from a fresh global route with congestion allowed, which the
# detailed router needs on a congested route (DRT-0352, run chip_final_f); the router keeps the wires
# that are there. With global_first, the global router first takes in the routed nets, for stages whose
# session has no global route of its own.
proc route_with_antennas {out {global_first 0}} {
  global build
  set route_args [list -output_drc $build/reports/${out}_drc.rpt -output_maze $build/logs/${out}_maze.log -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    if {$global_first} { global_route -allow_congestion -critical_nets_percentage 10 }
    repair_antennas sg13g2_antennanp
    global_route -allow_congestion -critical_nets_percentage 10
    detailed_route {*}$route_args
    incr rounds
  }
}

proc check_all_routed {} {
  set left {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend left [$net getName]
    }
  }
  if {[llength $left]} { fail "[llength $left] nets without wires: [lrange $left 0 9]" }
}

# antenna report, fill, supplies and placement checked, database and DEF written
proc finish_stage {out} {
  global build
  check_antennas -report_file $build/reports/antennas_$out.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_supply_pins
  check_placement -verbose
  write_stage $out
  write_def $build/$out.def
}

# a session on a routed database CHIP_STAGE in one mode, with the parasitics that extract.tcl wrote for it
# (extracted in a session of its own, since extraction drops the router's patches); with edit set, the
# constraints of the edits: in func scan_en free without its own hold, the transmit outputs judged one
# corner at a time and scan_out timed in shift only, and in every mode the pads and their board nets
# left alone
proc routed_session {stage mode {edit 1}} {
  global build
  read_db $build/$stage.odb
  read_corners
  set_corner_rc
  set ::clock_tree_built 1
  read_mode $mode
  if {$edit && $mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 2.0 [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_false_path -to [get_ports {tx_data[*] tx_frame}]
    set_false_path -to [get_ports {scan_out[*]}]
  }
  if {$edit} {
    set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets [[$bterm getNet] getName]]
      }
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/parasitics/${stage}_$corner.spef
  }
  file mkdir $build/reports
}
