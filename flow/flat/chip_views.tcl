source [file join [file dirname [file dirname [file normalize [info script]]]] chip load.tcl]

read_db $::env(FLAT_CHIP_DB)
read_corners
set_corner_rc

set out $::env(FLAT_OUT)
estimate_parasitics -$::env(FLAT_ESTIMATE) -spef_file $out/tully_ptr.spef
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  file rename -force $out/tully_ptr_$corner.spef $out/tully_ptr_$name.spef
}

# pad fillers, corners and bond pads
# they have no Liberty view and carry no timing, and left in they would link as black boxes
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals || [string match COVER* [$master getType]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/tully_ptr.v
