source [file join [file dirname [info script]] load.tcl]
source $flow_dir/edits.tcl
source $flow_dir/late.tcl

# antenna diodes beside the chip level's SRAM inputs on long nets
# OpenROAD's antenna check takes an SRAM input's gate area from the kit's LEF and passed every SRAM net
# of chip_30b, and so did sign-off's antenna check and the kit's deck. The strict deck
# (scripts/antenna_strict.sh) reads the gates in the GDS, and found a ratio of 254 against 200 at the
# two gates behind B_ADDR[2] of u_out_queue.u_ram_out16.u_out16, whose net had 397 um of Metal3 from
# a buffer 400 um away (run antenna_30b). Other SRAM inputs take longer nets within the limit, since
# their gates are larger, and the deck names gates, not pins. Each net into an SRAM input of the chip
# level with more than 250 um of wire on Metal3 to Metal5 therefore gets an sg13g2_antennanp beside
# each SRAM input pin that it reaches, legalized with the rest locked, and routes again along guides
# (flow/chip/mend_route.tcl). 250 um is 0.63 of the failing net's Metal3.
# CHIP_STAGE names the routed database, CHIP_MEND_OUT the database that flow/chip/mend_route.tcl
# writes; this session writes CHIP_MEND_OUT_edits and its guides.
set stage $::env(CHIP_STAGE)
set out $::env(CHIP_MEND_OUT)
set limit_um 250.0
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} { fail "no sg13g2_antennanp" }
set upper {Metal3 Metal4 Metal5}

# wire of a net on Metal3 to Metal5 in um, from its path points (vias change the layer)
proc upper_wire_um {net} {
  global dbu upper
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $layer in $upper} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  return [expr {$length / double($dbu)}]
}

# the SRAM input pins on long nets
set pins {}
set nets {}
set sram_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr sram_nets
    set name [$net getName]
    if {![dict exists $nets $name]} { dict set nets $name [upper_wire_um $net] }
    if {[dict get $nets $name] > $limit_um} { lappend pins $iterm }
  }
}
set long 0
dict for {name length} $nets { if {$length > $limit_um} { incr long } }
puts [format "sram diodes: %d SRAM input pins on %d nets, %d nets over %.0f um on Metal3 to Metal5, %d pins on them" \
  $sram_nets [dict size $nets] $long $limit_um [llength $pins]]
if {[llength $pins] == 0} { fail "no SRAM input on a long net: the stage has nothing to do, and its rule is stale" }

# a diode in the rows beside each pin, outside the SRAM's edge that the pin lies on
remove_fillers
set before [cell_states]
set count 0
set width [$diode getWidth]
set height [$diode getHeight]
foreach iterm $pins {
  set sram [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  if {[$pin yMin] - [$sram yMin] > [$sram yMax] - [$pin yMax]} {
    set y [expr {[$sram yMax] + $height}]
  } else {
    set y [expr {[$sram yMin] - 2 * $height}]
  }
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $diode sram_diode_$count]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "sram diode %s: %s/%s on %s, %.0f um on Metal3 to Metal5" [$cell getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [dict get $nets [$net getName]]]
  incr count
}
lassign [unroute_changed $before {}] changed touched
set far 0
foreach inst $changed {
  if {![string match sram_diode_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set distance inf
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $sram_masters} continue
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set distance [expr {min($distance, (abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu))}]
  }
  if {$distance > 30.0} { incr far }
}
puts "sram diodes: $count diodes, [llength $changed] cells placed, $touched nets lose their wires, $far diodes over 30 um from an SRAM pin of their net"
write_edits_and_guides $out
