source [file join [file dirname [info script]] load.tcl]

read_views
read_corners
read_verilog $::env(CHIP_NETLIST)
link_design tully_ptr
set_corner_rc
read_mode func

# netlist clean-up
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
remove_buffers

# scan flops, swapped before the power grid, since scan_replace crashes on an IHP database that has one
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace

# the core outline is fixed at RTL freeze: 1.5 tall to wide at 53% utilization of the freeze netlist
# with every SRAM and lane; a later netlist is placed in the same outline, and its utilization is reported
set core_w 1723.68
set core_h 2585.52
proc content_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] eq "tully_lane"} {
      incr lanes
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $srams $lanes]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [content_area $block] cell_area sram_area lanes
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(CHIP_LANE_DB)
lassign [content_area [[$lane_db getChip] getBlock]] lane_cells lane_srams
odb::dbDatabase_destroy $lane_db
set lane_area [expr {$lanes * ($lane_cells + $lane_srams)}]
set utilization [expr {($cell_area + $sram_area + $lane_area) / ($core_w * $core_h)}]
puts [format "cell area: chip cells %.0f, chip SRAMs %.0f, %d lanes of %.0f cells and %.0f SRAMs, core %.2f x %.2f um at %.2f%%" \
  $cell_area $sram_area $lanes $lane_cells $lane_srams $core_w $core_h [expr {100 * $utilization}]]
if {abs($utilization - 0.53) > 0.01} {
  fail [format "the netlist fills %.2f%% of the freeze outline, more than a point from 53%%" [expr {100 * $utilization}]]
}

# the bands need the lane width, the 40 um east channel and a 300 um spine across, and four lanes
# with 280, 230 and 60 um bands above one another and a 5.28 um gap inside each pair of lanes
set lane_master [[ord::get_db] findMaster tully_lane]
set fit_w [expr {[$lane_master getWidth] / double($dbu) + 40.0 + 300.0}]
set fit_h [expr {4 * [$lane_master getHeight] / double($dbu) + 280.0 + 230.0 + 60.0 + 2 * 5.28}]
if {$fit_w > $core_w || $fit_h > $core_h} {
  fail [format "the bands need %.2f x %.2f um, more than the core" $fit_w $fit_h]
}

# die from the pad ring outwards: seal ring, bond pads, pad cells and a clearance for the core ring
set seal_ring 70.0
set bond_pad 70.0
set pad_depth [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set pad_clearance 90.0
set io_offset [expr {$seal_ring + $bond_pad}]
set core_x0 [expr {ceil(($io_offset + $pad_depth + $pad_clearance) / 0.48) * 0.48}]
set core_y0 [expr {ceil(($io_offset + $pad_depth + $pad_clearance) / 3.78) * 3.78}]
set die_w [expr {2 * $core_x0 + $core_w}]
set die_h [expr {2 * $core_y0 + $core_h}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $flow_dir/pads.tcl

puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_w $die_h $core_w $core_h $core_x0 $core_y0]
check_supply_pins
write_stage 2_floorplan
