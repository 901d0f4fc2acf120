set odb build/tully_ptr/9_final.odb
if {[info exists ::env(BONDING_ODB)]} { set odb $::env(BONDING_ODB) }
set selftest [expr {[info exists ::env(BONDING_SELFTEST)] && $::env(BONDING_SELFTEST)}]
if {!$selftest && ![info exists ::env(BONDING_OUT)]} {
  puts "FAIL bonding list: set BONDING_OUT to the list's path, or BONDING_SELFTEST=1 for the cases"
  exit 1
}

# tully-ptr specification, section Ports and pads
set pad_count 61

proc open_block {path} {
  if {![file isfile $path]} { error "no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} { error "$path holds no design" }
  return [[$db getChip] getBlock]
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {hypot(max(0, $bx0 - $ax1, $ax0 - $bx1), max(0, $by0 - $ay1, $ay0 - $by1))}
}

proc bond_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {[llength $nets] != 1} { error "bond pad [$inst getName] joins [llength $nets] nets, not one" }
  return [lindex $nets 0]
}

# pad cells and bond pads
# a bond pad is a cover cell with a pin, and corners and pad fillers are pad spacers
proc pad_cells {block} {
  set pads {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && $type ne "PAD_SPACER"} { lappend pads $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads
}

proc bond_pads {block} {
  set bonds {}
  foreach inst [$block getInsts] {
    if {[string match COVER* [[$inst getMaster] getType]] && [llength [$inst getITerms]]} { lappend bonds $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bonds
}

proc signal_bond_pads {block} {
  lmap bond [bond_pads $block] {
    if {[[bond_net $bond] getSigType] ne "SIGNAL"} continue
    set bond
  }
}

# the edge nearest to the pad cell
proc edge_of {pad die} {
  lassign [box [$pad getBBox]] x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
    south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set sorted [lsort -stride 2 -index 1 -integer $distances]
  if {[lindex $sorted 1] == [lindex $sorted 3]} {
    error "pad [$pad getName] is as near to the [lindex $sorted 0] edge as to the [lindex $sorted 2] edge"
  }
  lindex $sorted 0
}

# the pad terminal is the one pin with shapes on the cell's outer side, where the bond pad joins it
proc terminal_of {pad edge} {
  lassign [box [$pad getBBox]] x0 y0 x1 y1
  set side [dict get [list west [list 0 $x0] south [list 1 $y0] east [list 2 $x1] north [list 3 $y1]] $edge]
  set found {}
  foreach iterm [$pad getITerms] {
    foreach shape [$iterm getGeometries] {
      set rect [box [lindex $shape 1]]
      if {[lindex $rect [lindex $side 0]] != [lindex $side 1]} continue
      if {![dict exists $found $iterm]} {
        dict set found $iterm $rect
      } else {
        lassign [dict get $found $iterm] bx0 by0 bx1 by1
        lassign $rect rx0 ry0 rx1 ry1
        dict set found $iterm [list [expr {min($bx0, $rx0)}] [expr {min($by0, $ry0)}] \
          [expr {max($bx1, $rx1)}] [expr {max($by1, $ry1)}]]
      }
    }
  }
  if {[dict size $found] != 1} {
    error "pad [$pad getName] has [dict size $found] pins on its outer side, not one"
  }
  return $found
}

proc nearest {from candidates boxes} {
  set distances {}
  foreach candidate $candidates {
    lappend distances [list $candidate [gap $from [dict get $boxes $candidate]]]
  }
  set distances [lsort -real -index 1 $distances]
  if {[llength $distances] > 1 && [lindex $distances 0 1] == [lindex $distances 1 1]} {
    return ""
  }
  lindex $distances 0 0
}

# one row for each pad, in pin order, or an error that names the first miss
proc bonding_rows {block} {
  global pad_count
  set pads [pad_cells $block]
  if {[llength $pads] != $pad_count} { error "the die has [llength $pads] pad cells, not $pad_count" }
  set bonds [bond_pads $block]
  if {![llength $bonds]} { error "the die has no bond pads" }
  set die [box [$block getDieArea]]
  set dbu [$block getDbUnitsPerMicron]

  set bond_box {}
  foreach bond $bonds { dict set bond_box $bond [box [$bond getBBox]] }
  set terminal_box {}
  foreach pad $pads {
    set edge [edge_of $pad $die]
    lassign [terminal_of $pad $edge] iterm rect
    dict set edges $pad $edge
    dict set terminal $pad $iterm
    dict set terminal_box $pad $rect
  }

  # each pad's nearest bond pad must have that pad as its own nearest, and the two must share a net
  set used {}
  foreach pad $pads {
    set bond [nearest [dict get $terminal_box $pad] $bonds $bond_box]
    if {$bond eq ""} { error "pad [$pad getName] has two bond pads at the same distance" }
    set owner [nearest [dict get $bond_box $bond] $pads $terminal_box]
    if {$owner ne $pad} {
      error "pad [$pad getName] has no bond pad of its own, its nearest [$bond getName] is nearer to\
        [expr {$owner eq "" ? "two pads" : [$owner getName]}]"
    }
    set net [[dict get $terminal $pad] getNet]
    if {$net eq "NULL"} { error "the terminal of pad [$pad getName] joins no net" }
    if {[bond_net $bond] ne $net} {
      error "bond pad [$bond getName] joins [[bond_net $bond] getName], its pad [$pad getName] has\
        [$net getName] on its terminal"
    }
    if {[dict exists $used $bond]} { error "bond pad [$bond getName] serves two pads" }
    dict set used $bond $pad
    dict set bond_of $pad $bond
  }
  foreach bond $bonds {
    if {![dict exists $used $bond]} { error "bond pad [$bond getName] serves no pad cell" }
  }

  set rows {}
  foreach pad $pads {
    set net [[dict get $terminal $pad] getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      # named after the instance, as in the floorplan's bonding list
      set kind supply
      regsub {^u_pad_} [string tolower [$pad getName]] {} name
    } else {
      set kind signal
      set ports [$net getBTerms]
      if {[llength $ports] != 1} { error "signal pad [$pad getName] drives [llength $ports] ports, not one" }
      set name [[lindex $ports 0] getName]
    }
    lassign [box [$pad getBBox]] x0 y0 x1 y1
    set edge [dict get $edges $pad]
    set along [expr {$edge in {west east} ? $y0 + $y1 : $x0 + $x1}]
    lassign [dict get $bond_box [dict get $bond_of $pad]] bx0 by0 bx1 by1
    lappend rows [list $edge $along $name [expr {($bx0 + $bx1) / 2.0 / $dbu}] [expr {($by0 + $by1) / 2.0 / $dbu}] \
      [[$pad getMaster] getName] $kind]
  }

  # order along each edge from south or west, pins anticlockwise from the north end of the west edge
  set listed {}
  set pin 1
  foreach {edge reverse} {west 1 south 0 east 0 north 1} {
    set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    set orders [lsearch -all $on_edge *]
    if {$reverse} { set orders [lreverse $orders] }
    foreach order $orders {
      lassign [lindex $on_edge $order] edge along name x y cell kind
      lappend listed [list $pin $name $edge [expr {$order + 1}] $x $y $cell $kind]
      incr pin
    }
  }
  return $listed
}

# cases
# every damaged copy of the die must fail, and the die itself must pass
# the flow marks the pad ring's nets and instances dont_touch and fixes their places, which odb enforces
proc loosen {inst} {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
}

if {$selftest} {
  set cases {
    intact {}
    no_bond_pad {
      set bond [lindex [signal_bond_pads $block] 0]
      loosen $bond
      odb::dbInst_destroy $bond
    }
    bond_pad_moved {
      set signals [signal_bond_pads $block]
      lassign [[lindex $signals end] getLocation] x y
      loosen [lindex $signals 0]
      [lindex $signals 0] setLocation $x $y
    }
    nets_crossed {
      set signals [signal_bond_pads $block]
      set first [lindex [[lindex $signals 0] getITerms] 0]
      set last [lindex [[lindex $signals end] getITerms] 0]
      set first_net [$first getNet]
      set last_net [$last getNet]
      loosen [lindex $signals 0]
      loosen [lindex $signals end]
      $first disconnect
      $last disconnect
      $first connect $last_net
      $last connect $first_net
    }
    pad_missing {
      set bond [lindex [signal_bond_pads $block] 0]
      foreach iterm [[bond_net $bond] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
      }
      loosen $pad
      loosen $bond
      odb::dbInst_destroy $pad
      odb::dbInst_destroy $bond
    }
  }
  set passed 0
  set failed 0
  dict for {name edit} $cases {
    set block [open_block $odb]
    if {[catch $edit message]} {
      incr failed
      puts "FAIL $name: the case's edit stopped: $message"
      continue
    }
    set broken [catch {bonding_rows $block} result]
    if {$name eq "intact"} {
      set ok [expr {!$broken && [llength $result] == $pad_count}]
      set text [expr {$broken ? "failed: $result" : "[llength $result] pads listed"}]
    } else {
      set ok $broken
      set text [expr {$broken ? "failed as it must: $result" : "passed a damaged die"}]
    }
    if {$ok} { incr passed } else { incr failed }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    odb::dbDatabase_destroy [$block getDataBase]
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

if {[catch {
  set block [open_block $odb]
  set rows [bonding_rows $block]
} message]} {
  puts "FAIL bonding list: $message"
  exit 1
}

file mkdir [file dirname $::env(BONDING_OUT)]
set stream [open $::env(BONDING_OUT) w]
puts $stream "# bonding list of [$block getName], generated by scripts/bonding_list.tcl from $odb"
puts $stream [format "%-4s %-14s %-6s %-6s %10s %10s  %-20s %s" pin pad edge order x_um y_um cell type]
foreach row $rows {
  puts $stream [format "%-4d %-14s %-6s %-6d %10.2f %10.2f  %-20s %s" {*}$row]
}
close $stream
puts "PASS bonding list: $pad_count pads, each on its own bond pad, in $::env(BONDING_OUT)"
