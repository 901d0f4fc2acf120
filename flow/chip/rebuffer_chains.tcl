# rebuffer chains
# setup repair can string dozens of rebuffer cells along a side path and then fail on it (40 buf_1 in a row,
# 4.8 ns, on the calibration unit's worst path at global route of run chip_f), so the stages that repair
# setup remove chains of three or more rebuffer cells and let a last pass only resize, swap and clone
proc rebuffer_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        return [[lindex $loads 0] getInst]
      }
    }
  }
  return ""
}

# the names of the rebuffer cells that stand in chains of three or more
proc rebuffer_chains {} {
  set next_of {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set next [rebuffer_load $inst]
    if {$next ne ""} {
      dict set next_of $inst $next
      dict set has_previous $next 1
    }
  }
  set chained {}
  foreach start [dict keys $next_of] {
    if {[dict exists $has_previous $start]} continue
    set chain [list $start]
    while {[dict exists $next_of [lindex $chain end]]} { lappend chain [dict get $next_of [lindex $chain end]] }
    if {[llength $chain] >= 3} { lappend chained {*}[lmap inst $chain {$inst getName}] }
  }
  return $chained
}

# removes the chains and repairs setup again without new buffers; remove_buffers with no argument would
# strip every buffer, the clock tree too, so it runs only on a list that is not empty
proc remove_rebuffer_chains {args} {
  set chained [rebuffer_chains]
  puts "[llength $chained] buffers in rebuffer chains"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    if {[llength $args]} { {*}$args }
    repair_timing -setup -setup_margin 0.05 -max_utilization 80 -repair_tns 100 -skip_buffering
  }
  return [llength $chained]
}
