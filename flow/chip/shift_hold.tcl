source [file join [file dirname [info script]] load.tcl]

read_db $build/6_1_cts.odb
read_corners
set_corner_rc
set ::clock_tree_built 1
read_mode shift

# hold in shift
# the link trees hang from their clock muxes in shift, and a link tree that the chain at its mux cannot
# bring level with the chip flops leaves hold misses between the two, in the FIFOs' synchronizers above
# all. Those paths are crossings in func, so a session of its own repairs them in shift.
set block [ord::get_db_block]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage 6_cts
