# signal ports on the pad cells' Metal5
# The requirements (Layout) keep signals on Metal1 to Metal5. The kit's IO cells have one pad terminal
# with the same shape on every layer from Metal2 to TopMetal2 along the cell's outer edge (IHP SG13G2
# IO LEF, pin pad), and the bond pad above it joins that terminal on TopMetal2. Each signal port is put on
# the terminal's Metal5 shape, so that no signal port lies above Metal5; the bond pads, the ring and the
# bonding list stay as they are. The supply ports stay on the bond pads' TopMetal2, with the grid and
# the ring.
proc signal_ports_on_metal5 {} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set pad [pad_of_port $name]
    set iterm [$pad findITerm pad]
    if {$iterm eq "NULL"} { fail "pad [$pad getName] of port $name has no pad terminal" }
    # the terminal's bounding box is its Metal5 shape only if every layer has the same shape
    set metal5_shapes 0
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $metal5} { incr metal5_shapes }
      }
    }
    if {$metal5_shapes != 1 || [llength [lsort -unique $shapes]] != 1} {
      fail "pad terminal of [[$pad getMaster] getName] is not one shape on every layer with one on Metal5"
    }
    set box [$iterm getBBox]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
  }
  # every signal port now has one pin, one Metal5 box over its pad's terminal
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {$layers ne "Metal5"} { fail "port [$bterm getName] has pins on {$layers}" }
  }
  puts "$moved signal ports on their pads' Metal5 terminal shapes"
  return $moved
}
