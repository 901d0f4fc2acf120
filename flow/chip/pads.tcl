# supply nets of the core, the pad ring and the macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad order on each edge, west and east from south to north, north and south from west to east
set pad_order {
  west {
    rx_a_data[0] rx_a_data[1] rx_a_data[2] rx_a_data[3] rx_a_clk rx_a_frame
    rx_a_data[4] rx_a_data[5] rx_a_data[6] rx_a_data[7]
    IOVDD VDD VSS IOVSS
    rx_b_data[0] rx_b_data[1] rx_b_data[2] rx_b_data[3] rx_b_clk rx_b_frame
    rx_b_data[4] rx_b_data[5] rx_b_data[6] rx_b_data[7]
  }
  east {
    tx_clk tx_clk_out tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3]
    IOVDD IOVSS
    tx_data[4] tx_data[5] tx_data[6] tx_data[7] tx_stall
    VDD VSS status[0] status[1]
  }
  north {
    scan_in[0] scan_in[1] scan_en test_mode IOVDD VDD clk VSS IOVSS rst_n frame_sync
    scan_out[0] scan_out[1]
  }
  south {
    IOVDD IOVSS VDD VSS IOVDD IOVSS
  }
}

# signal pads are the instances whose pad pin carries the port, supply pads go by cell and edge name
set block [ord::get_db_block]
set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set supply_pads {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $supply_kind $cell]} continue
  set edge ""
  foreach side {west east north south} {
    if {[string match *_${side}* [$inst getName]]} { set edge $side }
  }
  if {$edge eq ""} { fail "supply pad [$inst getName] names no edge" }
  dict lappend supply_pads $edge,[dict get $supply_kind $cell] [$inst getName]
}

set pads {}
dict for {edge names} $pad_order {
  set used {}
  foreach name $names {
    if {$name in {VDD VSS IOVDD IOVSS}} {
      set candidates [lsort -dictionary [dict get $supply_pads $edge,$name]]
      set index [llength [lsearch -all -exact $used $name]]
      set inst [$block findInst [lindex $candidates $index]]
      if {$inst eq "NULL"} { fail "no $name pad left for the $edge edge" }
      lappend used $name
      dict lappend pads $edge [list [string tolower [string map {u_pad_ ""} [$inst getName]]] $inst]
    } else {
      dict lappend pads $edge [list $name [pad_of_port $name]]
    }
  }
}
set placed [llength [concat {*}[dict values $pads]]]
set total [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getType}] {^PAD}]]
if {$placed != $total} { fail "pad order names $placed pads, the netlist has $total" }

# io rows at the seal ring and bond pad offset
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset $io_offset

# spread evenly along the west, north and south rows, the east row packs from the south at a 100 um pitch
set pad_w [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set row_start [expr {$io_offset + $pad_depth}]
foreach {edge row length} [list \
    west IO_WEST [expr {$die_h - 2 * $row_start}] \
    east IO_EAST [expr {$die_h - 2 * $row_start}] \
    north IO_NORTH [expr {$die_w - 2 * $row_start}] \
    south IO_SOUTH [expr {$die_w - 2 * $row_start}]] {
  set count [llength [dict get $pads $edge]]
  set pitch [expr {$length / $count}]
  set first [expr {$row_start + $pitch / 2}]
  if {$edge eq "east"} {
    set pitch [expr {$pad_w + 20.0}]
    set first [expr {$core_y0 + $pad_w / 2}]
  }
  set order 0
  foreach entry [dict get $pads $edge] {
    set start [expr {round(($first + $order * $pitch - $pad_w / 2) * 10) / 10.0}]
    place_pad -row $row -location $start [[lindex $entry 1] getName]
    incr order
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_names [lmap entry [concat {*}[dict values $pads]] {[lindex $entry 1] getName}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] [get_cells $pad_names]
remove_io_rows
global_connect
source $flow_dir/port_pins.tcl
signal_ports_on_metal5

# bonding list, pins counted anticlockwise from the north end of the west edge
set bond_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend bond_of [list $x $y]
}
file mkdir $build/reports
set out [open $build/reports/bonding.txt w]
puts $out "# bonding list of tully_ptr, generated by flow/chip/pads.tcl"
puts $out [format "%-4s %-14s %-6s %-6s %10s %10s  %-20s %s" pin pad edge order x_um y_um cell instance]
set pin 1
foreach {edge reverse} {west 1 south 0 east 0 north 1} {
  set entries [dict get $pads $edge]
  set orders [lsearch -all $entries *]
  if {$reverse} { set orders [lreverse $orders] }
  foreach order $orders {
    lassign [lindex $entries $order] name inst
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest ""
    set best 1e30
    foreach xy $bond_of {
      set distance [expr {hypot([lindex $xy 0] - $px, [lindex $xy 1] - $py)}]
      if {$distance < $best} { set best $distance ; set nearest $xy }
    }
    puts $out [format "%-4d %-14s %-6s %-6d %10.2f %10.2f  %-20s %s" $pin $name $edge [expr {$order + 1}] \
      {*}$nearest [[$inst getMaster] getName] [$inst getName]]
    incr pin
  }
}
close $out
