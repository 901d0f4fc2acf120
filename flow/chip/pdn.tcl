source [file join [file dirname [info script]] load.tcl]

read_db $build/3_macros.odb
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
# the ring's two 10 um lines keep 5.0 um apart, the space that the kit's rule TM2.bR wants beside a
# TopMetal2 line over 5.0 um wide along a run of more than 50 um
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, joined to the TopMetal1 straps above
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $sram_masters} { lappend sram_masters $master }
}
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 6.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# lanes end their own grid on TopMetal1, the chip's TopMetal2 straps land on it
define_pdn_grid -macro -name lane -cells tully_lane -voltage_domains CORE -halo 5.0
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}
write_stage 4_pdn
