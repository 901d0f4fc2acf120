set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set row_height 3.78

set lane_master [[ord::get_db] findMaster tully_lane]
set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
set lane_h [expr {[$lane_master getHeight] / double($dbu)}]

# east part and spine
set east_channel 40.0
set east_edge [expr {$core_x1 - $east_channel}]
set east_x0 [expr {$east_edge - $lane_w}]
set spine_w [expr {$east_x0 - $core_x0}]

# macros whose edges face each other keep a gap: the SRAMs' wells reach their edges, and so do the
# lanes', whose queue SRAMs lie on the lanes' north and south edges; the kit's rules want 3.2 um of
# PWell between buried n-layer regions (NBL.c), 1.8 um between NWells of different nets (NW.b1), and
# 0.62 um between NWells of one net (NW.b), and Metal2 0.21 um (M2.b); the two lanes of a pair keep it
# too, since one lane's queue A faces the other's queue B across it
set macro_gap 5.28

# the height left beside the four lanes goes to the south, middle and north bands as 280 to 230 to 60,
# and the gap between the two lanes of each pair comes out of the north band
set band_h [expr {$core_h - 4 * $lane_h}]
set south_h [expr {floor($band_h * 280.0 / 570.0 / $row_height) * $row_height}]
set middle_h [expr {floor($band_h * 230.0 / 570.0 / $row_height) * $row_height}]
set north_h [expr {$band_h - $south_h - $middle_h - 2 * $macro_gap}]

# a pair of lanes, with the gap between them
set pair_h [expr {2 * $lane_h + $macro_gap}]
set south_y0 $core_y0
set lanes_low_y0 [expr {$south_y0 + $south_h}]
set middle_y0 [expr {$lanes_low_y0 + $pair_h}]
set lanes_high_y0 [expr {$middle_y0 + $middle_h}]
set north_y0 [expr {$lanes_high_y0 + $pair_h}]
