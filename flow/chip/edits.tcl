# procedures shared by the edits on the routed chip database (flow/chip/eco.tcl, flow/chip/mend.tcl and the
# stages after them)

# cells that an edit leaves alone are locked while the new and resized ones are legalized, and only
# the nets of those cells lose their wires and route again
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# a buffer of master that takes over the whole net of driver (an iterm), named name, at x y in
# database units; the driver keeps a net of its own to the buffer's input
proc buffer_beside {driver master name x y} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set short [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $short
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $short
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# half the perimeter around the lower left corners of a net's cells, in um
proc net_span_um {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
