# placement regions of the west part, derived from the bands (tully-ptr specification, section Floorplan)
# needs bands.tcl

# units of the cells
# synthesis flattens the chip, so only registers and a few named cells keep their unit in the name
# (10,034 of 32,345 cells); the others take the unit of the named cells that their nets reach, in waves
# from the registers, and a cell whose nets reach two units stays with neither. Nets of more than
# 24 pins (clocks, resets, scan enable, select fan-outs) carry no unit.
proc cell_units {{waves 12}} {
  set block [ord::get_db_block]
  set units {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[string match u_* $name]} {
      dict set units $inst [lindex [split $name .] 0]
      lappend frontier $inst
    }
  }
  for {set wave 0} {$wave < $waves && [llength $frontier]} {incr wave} {
    set reached {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $units $cell] || [[$cell getMaster] getType] ne "CORE"} continue
          dict set reached $cell 1
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $reached] {
      set seen {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $units $neighbour]} { dict set seen [dict get $units $neighbour] 1 }
        }
      }
      if {[dict size $seen] == 1} {
        dict set units $cell [lindex [dict keys $seen] 0]
        lappend frontier $cell
      }
    }
  }
  return $units
}

proc unit_cells {units names} {
  set cells {}
  dict for {inst unit} $units {
    if {$unit in $names} { lappend cells $inst }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

proc make_region {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  if {$region eq "NULL"} { fail "region $name exists already" }
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  # the placers take a region's cells from its group
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %-8s (%8.2f, %8.2f) - (%8.2f, %8.2f) %6d cells %9.0f um2" $name {*}$box \
    [llength $cells] [cell_area $cells]]
}

# the take loop in the middle band
# both receive FIFOs west of the calibration SRAMs, where the scheduler and the calibration logic reach
# their read ports, so that the take loop stays local and only the receivers' write ports cross from the
# pads, on the link clocks' 10 ns. The scheduler and the calibration logic follow by themselves: held in
# the band with the FIFOs, the calibration logic crowded and its walk multiply read -2.49 ns after the
# clock trees (trial fp_2), and held apart, the scheduler left its room logic by the output queue
# (-1.87 ns at placement, trial pv12).
set units [cell_units]
set take_units {u_fifo_a u_fifo_b}
foreach unit $take_units {
  set count [llength [unit_cells $units $unit]]
  if {!$count} { fail "unit $unit has no cells for its region" }
  puts "$unit: $count cells"
}
set sram_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} { lappend sram_boxes [$inst getBBox] }
}
if {[llength $sram_boxes] != 2} { fail "[llength $sram_boxes] calibration SRAMs, expected 2" }
set sram_x0 [expr {min([[lindex $sram_boxes 0] xMin], [[lindex $sram_boxes 1] xMin]) / double($dbu)}]
set halo 5.0

# the take region starts at the lanes' west edge, so that the spine keeps its tracks and repeater sites in
# the middle band too, where the corrected-hit buses and the configuration inputs turn north and south
make_region take [list $east_x0 $middle_y0 [expr {$sram_x0 - $halo}] [expr {$middle_y0 + $middle_h}]] \
  [unit_cells $units $take_units]

# each receiver by its data pads, so that its capture registers stay near the pads and only the FIFO's write
# port crosses; without it the placer drew receiver A's cells towards FIFO A, as far as the east channel
# (trial pv9b)
set receiver_depth 150.0
foreach {unit link} {u_rx_a rx_a u_rx_b rx_b} {
  set low 1e9
  set high -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match ${link}_* [$bterm getName]]} continue
    set box [[pad_of_port [$bterm getName]] getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
  }
  if {$high < $low} { fail "no pads of link $link" }
  set cells [unit_cells $units $unit]
  if {![llength $cells]} { fail "unit $unit has no cells for its region" }
  make_region $unit [list $core_x0 [expr {max($low, $core_y0)}] [expr {$core_x0 + $receiver_depth}] \
    [expr {min($high, $core_y1)}]] $cells
}

# the regions steer global placement only
# the detailed placer keeps every cell outside a group out of its region, so the repair buffers that the
# resizer puts beside a region's cells could not be legalized (508 cells, DPL-0036, trial pv1); with the
# regions gone after global placement, the legalizer moves each cell only to the nearest free site
proc remove_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  if {[llength [$block getRegions]] || [llength [$block getGroups]]} { fail "regions left after removal" }
}
