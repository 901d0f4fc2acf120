source [file join [file dirname [info script]] load.tcl]

read_db $build/2_floorplan.odb
source $flow_dir/bands.tcl
set block [ord::get_db_block]

proc find_macro {master_pattern part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match *$part* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master_pattern named like $part, expected one"
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

proc place_macro {inst x y orientation} {
  set x [expr {floor($x / 0.48) * 0.48}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
}

# macros keep the gap of bands.tcl, macro_gap, from each other

# south band: out16 at the east end and out32 beside it, mirrored so that their pins face the logic above
set out16 [find_macro RM_IHPSG13_2P_512x16* out16]
set out32 [find_macro RM_IHPSG13_2P_512x32* out32]
set out16_x [expr {$east_edge - [width_of $out16]}]
place_macro $out16 $out16_x $south_y0 MX
place_macro $out32 [expr {floor($out16_x / 0.48) * 0.48 - $macro_gap - [width_of $out32]}] $south_y0 MX

# middle band: cal A pins up at the bottom, cal B pins down on top, calibration logic between them
set cal_a [find_macro RM_IHPSG13_1P_64x64* cal_a]
set cal_b [find_macro RM_IHPSG13_1P_64x64* cal_b]
place_macro $cal_a [expr {$east_edge - [width_of $cal_a]}] [expr {$middle_y0 + $macro_gap}] MX
place_macro $cal_b [expr {$east_edge - [width_of $cal_b]}] \
  [expr {$middle_y0 + $middle_h - $macro_gap - [height_of $cal_b]}] R0

# lanes stacked in pairs, ordered by the number in their names
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tully_lane"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { fail "lane [$inst getName] has no number" }
  lappend lanes [list $index $inst]
}
if {[lsort -integer [lmap lane $lanes {lindex $lane 0}]] ne {0 1 2 3}} {
  fail "lanes found: [lmap lane $lanes {[lindex $lane 1] getName}]"
}
foreach lane $lanes {
  lassign $lane index inst
  set base [expr {$index < 2 ? $lanes_low_y0 : $lanes_high_y0}]
  place_macro $inst $east_x0 [expr {$base + ($index % 2) * ($lane_h + $macro_gap)}] R0
}

# rows stop 5 um short of every macro
cut_rows -halo_width_x 5 -halo_width_y 5

# every macro placed, inside the core, apart and in its planned orientation
set planned [dict create [$out16 getName] MX [$out32 getName] MX [$cal_a getName] MX [$cal_b getName] R0]
foreach lane $lanes {
  dict set planned [[lindex $lane 1] getName] R0
}
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : ""}
}] ""]
if {[llength $macros] != [dict size $planned]} {
  fail "[llength $macros] macros in the netlist, the floorplan places [dict size $planned]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not placed" }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getOrient] ne [dict get $planned $name]} {
    fail "$name is in [$inst getOrient], planned [dict get $planned $name]"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
    # the gap between a macro's edge and its neighbour's, lanes included
    set dx [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
    set dy [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
    if {max($dx, $dy) < round($macro_gap * $dbu) - 1} {
      fail [format "%s is %.2f um from %s, less than %.2f" $name [expr {max($dx, $dy) / double($dbu)}] \
        [$other getName] $macro_gap]
    }
  }
  puts [format "%-40s %-34s %-3s (%8.2f, %8.2f) - (%8.2f, %8.2f)" $name [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_stage 3_macros
