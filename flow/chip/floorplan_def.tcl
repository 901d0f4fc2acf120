# the floorplan's DEF for an early stream (make chip-floorplan-gds), without standard cells: they are not
# placed yet, and the stream would put them, the tie cells among them, at the origin, inside the corner
# window; macros, pads and the pad ring's cells stay, and the database is not written back
read_db $::env(CHIP_BUILD)/4_pdn.odb
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    odb::dbInst_destroy $inst
    incr left_out
  }
}
puts "left out $left_out standard cells"
write_def $::env(CHIP_BUILD)/4_pdn.def
