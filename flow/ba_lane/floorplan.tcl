# Lane floorplan, drawn as lane 0 with its pins on the east edge

set site_width 0.054
set row_height 0.27

# Sizes in microns
set sram_width 16.72
set sram_height 42.0
source $::env(FLOW_DIR)/outline/$::env(OUTLINE).tcl

source $::env(FLOW_DIR)/common/macro_utils.tcl

# A bank's origin must sit on both the row grid (0.27) and the M4 track grid
# (0.048) for its pins to land on tracks, so the north row steps in 2.16 um.
# The 5.5:1 lane's band of 26 um thus becomes 27.12 um and the lane 412 rows.
set macro_y_grid 2.16
set north_y [snap_up [expr {$sram_height + $lane_band}] $macro_y_grid]
set core_width [snap_up [expr {4 * $sram_width + $lane_middle_channel + $lane_east_channel + $lane_pin_channel}] $site_width]
set core_rows [expr {int(ceil(($north_y + $sram_height) / $row_height - 1e-9))}]
set core_height [expr {$core_rows * $row_height}]

# The rails stop 4 sites short of the side edges, so that the supply pins are
# only the M5 straps
set margin_x [expr {4 * $site_width}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] $core_height] \
    -core_area [list $margin_x 0 [expr {$core_width + $margin_x}] $core_height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The rows on the north and south edges go. A rail on the die's edge takes
# vias to the M5 straps that reach 19 nm past the outline, and the straps are
# the lane's supply pins. The macros stand on those edges, so the core keeps
# them and only the channels lose a row at each end.
set die [[ord::get_db_block] getDieArea]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

set_routing_layers -signal M2-M5 -clock M4-M5

source $::env(FLOW_DIR)/ba_lane/macros.tcl
source $::env(FLOW_DIR)/ba_lane/pins.tcl
