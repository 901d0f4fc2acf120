# usage: ODB=build/tully_lane/12_final.odb openroad -exit -no_splash scripts/cell_counts.tcl

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  puts "CELL COUNTS FAIL: set ODB to the database to count"
  exit 1
}
set database $::env(ODB)
if {![file readable $database]} {
  puts "CELL COUNTS FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CELL COUNTS FAIL: $database holds no block"
  exit 1
}

# a buffer or inverter with a pin on a clock net belongs to a clock tree
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set labels {
  fill "fill cells"
  tap "tap cells"
  decap "decap cells"
  clock_tree "clock tree buffers and inverters"
  delay "delay cells"
  buffer "other buffers"
  flip_flop "flip-flops"
  latch "latches"
  clock_gate "clock gates"
  antenna "antenna diodes"
  tie "tie cells"
  logic "other logic, inverters included"
}
foreach {kind label} $labels {
  set count($kind) 0
}
set total 0
set unplaced 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  set cell [$master getName]
  incr total
  if {![$inst isPlaced]} {
    incr unplaced
  }

  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $cell]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match sg13g2_decap_* $cell]} {
    set kind decap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[string match sg13g2_dlygate* $cell]} {
    set kind delay
  } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} {
    if {[on_clock_net $inst]} {
      set kind clock_tree
    } elseif {[string match sg13g2_buf_* $cell]} {
      set kind buffer
    } else {
      set kind logic
    }
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kind flip_flop
  } elseif {[regexp {^sg13g2_dl[lh]} $cell]} {
    set kind latch
  } elseif {[regexp {^sg13g2_s?lgc} $cell]} {
    set kind clock_gate
  } elseif {[string match sg13g2_tie* $cell]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
}

if {$total == 0} {
  puts "CELL COUNTS FAIL: $database has no standard cells"
  exit 1
}
if {$unplaced > 0} {
  puts "CELL COUNTS FAIL: $unplaced standard cells of $database are not placed"
  exit 1
}

# report
puts "database $database, block [$block getName]"
puts [format "%-34s %8d" "standard cells" $total]
foreach {kind label} $labels {
  puts [format "%-34s %8d" $label $count($kind)]
}
puts [format "%-34s %8d" "without fill, tap and decap" [expr {$total - $count(fill) - $count(tap) - $count(decap)}]]
