source [file join [file dirname [info script]] load.tcl]

read_db $build/5_place.odb
read_corners
set_corner_rc
read_mode func

set block [ord::get_db_block]

set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# clock trees
# the kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most eight sinks. A buffer every
# 150 um gave the cluster unit's gated trees of 49 to 132 flops up to eight levels, 0.5 ns apart from one
# gate to the next, so wires run 300 um between buffers. Dummy loads are off because the tree builder
# finds no physical master for its dummy inverter here (CTS-0118).
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 -balance_levels -repair_clock_nets -dont_use_dummy_load
global_connect
detailed_placement

# early trunk for the lanes and the cluster unit
# a lane's flops lie 2.09 ns (slow) behind its clk pin and the cluster unit's behind two levels of
# clock gates, so their clock pins leave the built tree for a buffered trunk straight from the clk pad.
# The rest of the tree is then raised to meet them, instead of everything being delayed to them.
proc new_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}
proc chain_to {name input from to stages} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [new_buffer ${name}_$stage sg13g2_buf_16 $x $y $net]
  }
  return $net
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc move_to_net {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

set ::dbu [$block getDbUnitsPerMicron]
set clk_pad [$block findInst u_pad_clk]

# clock pad buffer
# the pad's core pin drove the tree builder's 1 mm wire to the tree roots at 1.16 ns of slew, and the
# buffer at its end took 1.4 ns that the early trunk did not see (run chip_groute_d), so a buf_16
# under the pad takes over the pad's whole net
set pad_pin [$clk_pad findITerm p2c]
set pad_loads [lsearch -all -inline -not -exact [[$pad_pin getNet] getITerms] $pad_pin]
lassign [iterm_xy $pad_pin] pad_x
set pad_net [new_buffer clock_pad_buffer sg13g2_buf_16 $pad_x [expr {[[$block getCoreArea] yMax] / $::dbu - 5}] \
  [$pad_pin getNet]]
foreach iterm $pad_loads {
  move_to_net $iterm $pad_net
}
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tully_lane"} { lappend early_pins [$inst findITerm clk] }
}
lappend early_pins [[$block findInst u_cluster.u_gate.u_gate] findITerm CLK]

# the trunk runs down from the pad to a tap level with the middle of the lane stack, beside the lanes'
# west edge, and a branch of equal stages goes from the tap to each pin
set lane_x [expr {[lindex [iterm_xy [lindex $early_pins 0]] 0] - 25}]
set ys [lsort -real [lmap iterm $early_pins {lindex [iterm_xy $iterm] 1}]]
set tap [list $lane_x [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
# it starts at the core's top edge under the pad and runs west in the top rows, above the lanes, first
set pad_x [lindex [iterm_xy [$clk_pad findITerm p2c]] 0]
set start [list $pad_x [expr {[[$block getCoreArea] yMax] / $::dbu - 10}]]
set corner [list $lane_x [lindex $start 1]]
set trunk [new_buffer clock_early_root sg13g2_buf_16 {*}$start $pad_net]
set trunk [chain_to clock_early_west $trunk $start $corner [expr {max(1, int(ceil(abs($pad_x - $lane_x) / 500.0)))}]]
set trunk [chain_to clock_early_down $trunk $corner $tap \
  [expr {max(1, int(ceil(abs([lindex $start 1] - [lindex $tap 1]) / 500.0)))}]]
set branch_length 0.0
foreach iterm $early_pins {
  set branch_length [expr {max($branch_length, abs([lindex [iterm_xy $iterm] 1] - [lindex $tap 1]))}]
}
set branch_stages [expr {max(1, int(ceil($branch_length / 500.0)))}]
set stale {}
set index 0
foreach iterm $early_pins {
  lassign [iterm_xy $iterm] x y
  set net [chain_to clock_early_branch_$index $trunk $tap [list $lane_x $y] $branch_stages]
  lappend stale [move_to_net $iterm $net]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the early trunk, $branch_stages branch stages"
  incr index
}

# tree buffers left without loads go
set removed 0
while {[llength $stale]} {
  set net [lindex $stale 0]
  set stale [lrange $stale 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match clkbuf* [$driver getName]] && ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend stale $input }
}
puts "$removed tree buffers removed after the move"
detailed_placement

# chip flops level with the lanes' flops
# the tree builder puts the SRAMs and link clock muxes on one tree and the ungated flops on another,
# which it does not level with the first; a buffer chain ahead of the ungated tree's root raises
# those flops to the lanes' mean
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
set stream [open $::env(CHIP_LANE_LIB_SLOW)]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $stream] -> lane_insertion
close $stream

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tully_lane"} { lappend lane_pins [get_pins [$inst getName]/clk] }
}
set lane_mean [expr {[mean_arrival $lane_pins] + $lane_insertion}]
set cluster_pins {}
foreach inst [$block getInsts] {
  if {[string match u_cluster.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend cluster_pins [get_pins [$inst getName]/CLK]
  }
}
puts [format "lane pins at %.3f ns, lane flops at %.3f ns, %d cluster flops at %.3f ns" [mean_arrival $lane_pins] \
  $lane_mean [llength $cluster_pins] [mean_arrival $cluster_pins]]
set register_root [$block findNet clk_core_regs]
set flop_pins [tree_sinks $register_root]
set chain 0
set first_mean [mean_arrival $flop_pins]
while {$chain < 20} {
  estimate_parasitics -placement
  set flop_mean [mean_arrival $flop_pins]
  puts [format "chain of %d buffers: %d ungated flops at %.3f ns, lane flops at %.3f ns" $chain \
    [llength $flop_pins] $flop_mean $lane_mean]
  if {$flop_mean > $lane_mean - 0.07} break
  insert_buffer -net [$register_root getName] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay_$chain
  incr chain
}

# the SRAMs on clk sit on the macro tree ahead of the flops, which costs their enable and address paths
# as much, so each clock pin gets its own chain up to the same mean
set step [expr {$chain ? ($flop_mean - $first_mean) / $chain : 0.13}]
set index 0
foreach pin [tree_sinks [$block findNet clk_core]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "tully_lane"} continue
  set count [expr {round(($lane_mean - [get_property $pin arrival_max_rise]) / $step)}]
  puts [format "%s at %.3f ns gets %d buffers" [get_full_name $pin] [get_property $pin arrival_max_rise] $count]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -buffer_name sram_clock_delay_$index
    incr index
  }
}
estimate_parasitics -placement
foreach pin [tree_sinks [$block findNet clk_core]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "tully_lane"} {
    puts [format "%s now at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# gated trees level with the lanes' flops
# each clock gate of the cluster unit drives its own tree, which the tree builder does not level with
# the others, so a gate whose flops come early gets a chain at its clock pin; the root gate goes first,
# since its chain moves every gate below it
set gates [list [$block findInst u_cluster.u_gate.u_gate]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getName] ne "u_cluster.u_gate.u_gate"} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gate_flops {}
  foreach pin [tree_sinks [[$inst findITerm GCLK] getNet]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} { lappend gate_flops $pin }
  }
  if {![llength $gate_flops]} continue
  set pin [get_pins [$inst getName]/CLK]
  set count [expr {max(0, round(($lane_mean - [mean_arrival $gate_flops]) / $step))}]
  puts [format "%s: %d flops at %.3f ns, %d buffers" [$inst getName] [llength $gate_flops] [mean_arrival $gate_flops] $count]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
      -buffer_name gate_clock_delay_$index
    incr index
  }
  estimate_parasitics -placement
}

# link trees level with the chip flops in shift
# in shift each link tree hangs from its clock mux on a leaf of the macro tree, 1.5 ns ahead of the chip
# flops, and the synchronizers' first stages then miss hold. The delay is judged in func, where the link
# tree below the mux is the same, and each mux's clk input gets its own chain.
foreach mux {u_clock_mux_rx_a.u_mux u_clock_mux_rx_b.u_mux u_clock_mux_tx.u_mux} {
  set link_sinks [tree_sinks [[[$block findInst $mux] findITerm X] getNet]]
  set below [expr {[mean_arrival $link_sinks] - [get_property [get_pins $mux/X] arrival_max_rise]}]
  set select [expr {[get_property [get_pins $mux/X] arrival_max_rise] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  set shift_mean [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $select + $below}]
  set count [expr {max(0, round(($flop_mean - $shift_mean) / $step))}]
  puts [format "%s: link flops in shift at %.3f ns, chip flops at %.3f ns, %d buffers" $mux $shift_mean $flop_mean $count]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $mux/A1]]] -load_pins [list [get_pins $mux/A1]] \
      -buffer_cell sg13g2_buf_4 -buffer_name shift_clock_delay_$index
    incr index
  }
}
repair_clock_nets
detailed_placement

# constraints with the built tree
# the port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read
# again before any repair
set ::clock_tree_built 1
read_mode func

# scan_en is left free as in placement, so that the shift paths get hold repair too. Its own hold is
# not repaired, since every mode holds it still and the flops now lie 5 ns down the tree.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 2.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# with both corners in one session, the forwarded clock's latency mixes them and the transmit outputs
# show a hold miss of about 2 ns that neither corner has alone, which hold repair would fill with delay
# cells; they are judged one corner at a time instead and kept out of repair here
set_false_path -to [get_ports {tx_data[*] tx_frame}]

# scan_out is low in func, where every mode holds scan_en at 0, but with scan_en free here the pads'
# 5 ns into 10 pF would be repaired against the 8.3 ns clk; shift times them at 50 ns
set_false_path -to [get_ports {scan_out[*]}]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at the slow and fast corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100

source $flow_dir/rebuffer_chains.tcl
remove_rebuffer_chains estimate_parasitics -placement

# most hold misses are at SRAM inputs, which the fast corner gives up to 0.9 ns of hold. Delay cells may
# not take setup slack, since one on a shared input pin had cost a 13 ns cluster path 1.3 ns
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
file mkdir $build/reports
tee -quiet -file $build/reports/cts.rpt {report_cts}
write_stage 6_1_cts
