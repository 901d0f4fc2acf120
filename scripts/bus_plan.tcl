set database $::env(BUS_DATABASE)
set bus_list $::env(BUS_LIST)
set corner $::env(BUS_CORNER)
set parasitics $::env(BUS_SPEF)
set lane_views $::env(BUS_LANE_VIEWS)
set sdc $::env(BUS_SDC)
set measure_routes [expr {$corner eq "slow"}]

set facts [open $::env(BUS_FACTS) w]
set failures 0

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc fail {message} {
  puts "FAIL bus plan: $message"
  emit fail $message
  incr ::failures
}

proc stop_on_failures {} {
  if {$::failures} {
    emit stopped $::failures
    close $::facts
    exit 1
  }
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# inputs
foreach file [list $database $bus_list $parasitics $sdc] {
  if {![file readable $file]} { fail "$file cannot be read" }
}
stop_on_failures
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing views, as the sign-off timing reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict get {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
} $corner]
set libraries [list $platform/sg13g2_stdcell_[dict get $views stdcell].lib \
  $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib]
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set blocks [$master getName] 1 }
}
foreach master [dict keys $blocks] {
  if {[string match RM_IHPSG13_* $master]} {
    lappend libraries $kit/sg13g2_sram/lib/${master}_[dict get $views sram].lib
  } elseif {[file exists $lane_views/${master}_$corner.lib]} {
    lappend libraries $lane_views/${master}_$corner.lib
  } else {
    fail "block $master has no $corner timing view"
  }
}
foreach library $libraries {
  if {![file readable $library]} { fail "$library cannot be read" }
}
stop_on_failures
foreach library $libraries {
  read_liberty $library
}

# bus list
set buses {}
proc bus {name body} {
  global buses
  if {[dict exists $buses $name]} { fail "bus $name is listed twice" }
  dict set buses $name $body
}
source $bus_list
if {![dict size $buses]} { fail "$bus_list lists no bus" }
dict for {name body} $buses {
  foreach key {title from to width logic stations} {
    if {![dict exists $body $key]} { fail "bus $name has no $key in $bus_list" }
  }
}
stop_on_failures

# cell kinds
set kinds {}
proc kind {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [sta::find_liberty_cell $name]
    if {[$master isBlock]} {
      set kind block
    } elseif {$cell eq "NULL"} {
      set kind physical
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set kind repeater
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  dict get $kinds $name
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the hops from a driving pin to this sink, through repeaters and at most budget logic cells
proc chains_to {sink budget depth} {
  global drivers
  set net [$sink getNet]
  if {$net eq "NULL" || $depth > 64} { return {} }
  set source [net_driver $net]
  if {$source eq ""} { return {} }
  set hop [list $net $source $sink]
  if {[dict exists $drivers $source]} { return [list [list $hop]] }
  set inst [$source getInst]
  switch [kind $inst] {
    repeater { set cost 0 }
    logic { set cost 1 }
    default { return {} }
  }
  if {$cost > $budget} { return {} }
  set chains {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    foreach chain [chains_to $input [expr {$budget - $cost}] [expr {$depth + 1}]] {
      lappend chains [concat $chain [list $hop]]
    }
  }
  return $chains
}

# pins of a bus end: {label instance-pattern pin-pattern}, the patterns as regular expressions
set instances {}
foreach inst [$block getInsts] {
  lappend instances [string map {\\ {}} [$inst getName]] $inst
}
proc end_pins {end direction} {
  global instances
  lassign $end label instance_pattern pin_pattern
  set pins {}
  foreach {name inst} $instances {
    if {![regexp -- $instance_pattern $name]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp -- $pin_pattern [[$iterm getMTerm] getName]]} continue
      if {$direction eq "out" && [$iterm isOutputSignal] || $direction eq "in" && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# bits of every bus
set walks {}
dict for {name body} $buses {
  emit bus $name [dict get $body title]
  emit from $name [lindex [dict get $body from] 0]
  emit to $name [lindex [dict get $body to] 0]
  foreach {cycle station} [dict get $body stations] {
    emit station $name $cycle $station
  }
  set drivers {}
  foreach iterm [end_pins [dict get $body from] out] {
    dict set drivers $iterm {}
  }
  set receivers [end_pins [dict get $body to] in]
  if {![dict size $drivers]} {
    fail "bus $name: no driving pin matches [lrange [dict get $body from] 1 2]"
    continue
  }
  if {![llength $receivers]} {
    fail "bus $name: no receiving pin matches [lrange [dict get $body to] 1 2]"
    continue
  }
  set chains {}
  foreach receiver $receivers {
    set found [chains_to $receiver [dict get $body logic] 0]
    if {![llength $found]} {
      fail "bus $name: receiving pin [pin_name $receiver] is not reached from a driving pin through repeaters and at most [dict get $body logic] logic cells"
      continue
    }
    foreach chain $found {
      dict lappend drivers [lindex $chain 0 1] $chain
    }
  }
  dict for {driver found} $drivers {
    if {![llength $found]} {
      fail "bus $name: driving pin [pin_name $driver] reaches no receiving pin"
    }
  }
  if {[dict size $drivers] != [dict get $body width]} {
    fail "bus $name: [dict size $drivers] driving pins where the list gives [dict get $body width]"
  }
  dict for {driver found} $drivers {
    emit driver $name [pin_name $driver] [[[$driver getInst] getMaster] getName] [kind [$driver getInst]]
  }
  foreach receiver $receivers {
    emit receiver $name [pin_name $receiver] [[[$receiver getInst] getMaster] getName] [kind [$receiver getInst]]
  }
  dict set walks $name [list $drivers $receivers]
}
stop_on_failures

# routed wires of a net, as a graph of points on layers
# every point of the net splits the straight pieces that pass through it, so that a branch that
# starts in the middle of a piece joins it there
set routes {}
proc route {net} {
  global routes
  if {[dict exists $routes $net]} { return [dict get $routes $net] }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set routes $net {}
    return {}
  }
  set pieces {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set point ""
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point ne "" && $next ne $point} {
          lappend pieces [list $layer {*}$point {*}$next]
        }
        set point $next
      } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$point eq "" || $layer ni [list $bottom $top]} {
          fail "net [$net getName]: a via without a point on its layer in the routed wire"
          return {}
        }
        set other [expr {$layer eq $bottom ? $top : $bottom}]
        lappend vias [list {*}$point $layer $other]
        set layer $other
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        # the routers here write every branch as a path of its own, and a junction's point is not read
        fail "net [$net getName]: the routed wire has a junction, short or virtual wire, which is not read"
        return {}
      }
  }

  # points on each straight line
  set lines {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      dict lappend lines "$layer v $x" $y
      dict lappend lines "$layer h $y" $x
    }
  }
  foreach via $vias {
    lassign $via x y lower upper
    foreach layer [list $lower $upper] {
      dict lappend lines "$layer v $x" $y
      dict lappend lines "$layer h $y" $x
    }
  }

  # graph of nodes "layer x y", with every piece of a line and every via as an edge
  set graph {}
  set edges {}
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    if {$x0 == $x1} {
      set key "$layer v $x0"
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
    } elseif {$y0 == $y1} {
      set key "$layer h $y0"
      set low [expr {min($x0, $x1)}]
      set high [expr {max($x0, $x1)}]
    } else {
      fail "net [$net getName]: a diagonal piece on $layer"
      return {}
    }
    set stops {}
    foreach value [dict get $lines $key] {
      if {$value >= $low && $value <= $high} { lappend stops $value }
    }
    set stops [lsort -integer -unique $stops]
    foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
      if {$x0 == $x1} {
        set a "$layer $x0 $from"
        set b "$layer $x0 $to"
      } else {
        set a "$layer $from $y0"
        set b "$layer $to $y0"
      }
      if {[dict exists $edges "$a|$b"]} continue
      dict set edges "$a|$b" [list $layer [expr {$to - $from}]]
      dict lappend graph $a [list $b [expr {$to - $from}] "$a|$b"]
      dict lappend graph $b [list $a [expr {$to - $from}] "$a|$b"]
    }
  }
  foreach via $vias {
    lassign $via x y lower upper
    set a "$lower $x $y"
    set b "$upper $x $y"
    if {[dict exists $edges "$a|$b"] || [dict exists $edges "$b|$a"]} continue
    dict set edges "$a|$b" [list via 0]
    dict lappend graph $a [list $b 0 "$a|$b"]
    dict lappend graph $b [list $a 0 "$a|$b"]
  }

  # the router may pass through the pin of another cell on the net, such as an antenna diode's
  foreach iterm [$net getITerms] {
    set nodes [pin_nodes $graph $iterm]
    foreach a $nodes {
      foreach b $nodes {
        if {[string compare $a $b] >= 0} continue
        lassign $a - ax ay
        lassign $b - bx by
        set length [expr {abs($ax - $bx) + abs($ay - $by)}]
        dict set edges "$a|$b" [list pin $length]
        dict lappend graph $a [list $b $length "$a|$b"]
        dict lappend graph $b [list $a $length "$a|$b"]
      }
    }
  }
  set result [list $graph $edges]
  dict set routes $net $result
  return $result
}

# graph nodes on the shapes of a pin
proc pin_nodes {graph iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  set nodes {}
  dict for {node -} $graph {
    lassign $node layer x y
    if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend nodes $node
    }
  }
  return $nodes
}

# shortest routed distance from the net's driver to every node
set trees {}
proc tree {net source} {
  global trees
  if {[dict exists $trees $net]} { return [dict get $trees $net] }
  lassign [route $net] graph edges
  set distance {}
  set previous {}
  set queue {}
  foreach node [pin_nodes $graph $source] {
    dict set distance $node 0
    lappend queue $node
  }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set here [dict get $distance $node]
    foreach link [dict get $graph $node] {
      lassign $link next length edge
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        dict set previous $next [list $node $edge]
        lappend queue $next
      }
    }
  }
  set result [list $graph $edges $distance $previous]
  dict set trees $net $result
  return $result
}

# routed length, layers and cells of every bus
if {$measure_routes} {
  dict for {name walk} $walks {
    lassign $walk drivers receivers
    set used {}
    set cells {}
    set runs {}
    dict for {driver chains} $drivers {
      set longest -1
      set farthest ""
      foreach chain $chains {
        set length 0
        foreach hop $chain {
          lassign $hop net source sink
          if {[$source getInst] ne [$driver getInst]} {
            dict set cells [$source getInst] 1
          }
          lassign [tree $net $source] graph edges distance previous
          if {![dict size $graph]} {
            fail "bus $name: net [$net getName] from [pin_name $source] has no routed wire"
            break
          }
          set best ""
          foreach node [pin_nodes $graph $sink] {
            if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
              set best $node
            }
          }
          if {$best eq ""} {
            fail "bus $name: the routed wire of net [$net getName] does not join [pin_name $source] to [pin_name $sink]"
            break
          }
          incr length [dict get $distance $best]
          dict set runs "$net|$sink" [dict get $distance $best]
          while {[dict exists $previous $best]} {
            lassign [dict get $previous $best] best edge
            dict set used "[$net getName]|$edge" [dict get $edges $edge]
          }
        }
        if {$length > $longest} {
          set longest $length
          set farthest [pin_name [lindex $chain end 2]]
        }
      }
      emit bit $name [pin_name $driver] [um $longest] $farthest
    }
    set layers {}
    set via_count 0
    dict for {key edge} $used {
      lassign $edge layer length
      if {$layer eq "via"} {
        incr via_count
      } elseif {$layer ne "pin"} {
        dict incr layers $layer $length
      }
    }
    dict for {layer length} $layers {
      emit layer $name $layer [um $length]
    }
    emit vias $name $via_count
    set longest_run [tcl::mathfunc::max {*}[dict values $runs]]
    emit runs $name [dict size $runs] [um $longest_run]
    set masters {}
    dict for {inst -} $cells {
      dict lappend masters [kind $inst] [[$inst getMaster] getName]
    }
    foreach kind {repeater logic} {
      set count {}
      set total 0
      if {[dict exists $masters $kind]} {
        foreach master [dict get $masters $kind] {
          dict incr count $master
          incr total
        }
      }
      emit ${kind}s $name $total {*}$count
    }
  }
  stop_on_failures
}

# timing, as the sign-off session of this corner sets it up
read_spef $parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
dict for {name walk} $walks {
  lassign $walk drivers receivers
  set from [lmap iterm [dict keys $drivers] { sta::find_pin [pin_name $iterm] }]
  set to [lmap iterm $receivers { sta::find_pin [pin_name $iterm] }]
  if {"NULL" in $from || "NULL" in $to} {
    fail "bus $name: a pin of the database is not in the timing network"
    continue
  }
  set paths [find_timing_paths -through $from -to $to -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends {}
  set worst ""
  foreach path $paths {
    dict set ends [get_full_name [$path pin]] 1
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    fail "bus $name: no $check path through the bus at the $corner corner"
    continue
  }
  if {[dict size $ends] < [llength $receivers]} {
    set untimed [lsearch -all -inline -not -exact [lmap iterm $receivers {
      expr {[dict exists $ends [pin_name $iterm]] ? "" : [pin_name $iterm]}
    }] ""]
    fail "bus $name: [llength $untimed] of [llength $receivers] receiving pins have no $check path at the $corner corner, first [lindex $untimed 0]"
    continue
  }
  emit $check $name [format %.3f [expr {[$worst slack] * 1e9}]] [get_full_name [$worst pin]] \
    [get_full_name [get_property $worst startpoint]] [dict size $ends]
}
stop_on_failures
emit end
close $facts
puts "bus plan facts: [dict size $walks] buses at the $corner corner"
