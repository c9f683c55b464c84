# Top floorplan: the strip from west to east holds the AHB region, lane 0,
# lane 1, the centre column (parser north, hub south), lane 2 and lane 3, with
# the partitions placed as blocks from their abstracts

source $::env(FLOW_DIR)/common/macro_utils.tcl

set site_width 0.054
set row_height 0.27

# Widths in microns, west to east
set ahb_region 10.0
set ahb_channel 2.0
set outer_channel 10.0
set inner_channel 12.0
set east_margin 2.0
# The rows above the parser hold the ingress port buffers under their pins.
# The block's halo and the tap cells' halo both cut rows, so with 1 um there
# were none, and the buffers went to the channels beside the parser, which
# sent every ingress net 10 to 40 um sideways and back over the parser's
# north edge.
set parser_top_gap 2.0

set lanes [find_macros ba_lane]
set parser [lindex [find_macros ba_parser] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane_width [expr {double([[[lindex $lanes 0] getMaster] getWidth]) / $dbu}]
set lane_height [expr {double([[[lindex $lanes 0] getMaster] getHeight]) / $dbu}]
set parser_width [expr {double([[$parser getMaster] getWidth]) / $dbu}]
set parser_height [expr {double([[$parser getMaster] getHeight]) / $dbu}]

set core_width [expr {$ahb_region + $ahb_channel + 4 * $lane_width + 2 * $outer_channel
    + 2 * $inner_channel + $parser_width + $east_margin}]
set core_width [snap_up $core_width $site_width]
set core_rows [expr {int(ceil($lane_height / $row_height - 1e-9))}]
set core_height [expr {$core_rows * $row_height}]

# The rails stop 4 sites short of the side edges; the top's supply pins are
# its M9 straps
set margin_x [expr {4 * $site_width}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] $core_height] \
    -core_area [list $margin_x 0 [expr {$core_width + $margin_x}] $core_height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Clock nets that reach no register (the H-tree's drop and trunk and the
# leaf trees' upper levels) stay on M6 and M7, the only layers open to the
# top over a partition
set_routing_layers -signal M2-M7 -clock M6-M7

# A partition's M5 pins lie on its own M5 tracks, and the router finds no
# way into them unless these fall on the top's tracks. This gives the site
# position at or west of x (core coordinates) that puts the partition's
# clock pin, and with it every M5 pin, on a track of the top.
proc on_track {inst x orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set master [$inst getMaster]
    set pin [[$master findMTerm core_clk] getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$orient eq "MY"} {
        set centre [expr {[$master getWidth] - $centre}]
    }
    set core_x [[$block getCoreArea] xMin]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set step [expr {int(floor($x * $dbu / $site + 1e-6))}]
    for {set tries 0} {$tries < 64} {incr tries} {
        if {($core_x + $step * $site + $centre - $origin) % $pitch == 0} {
            return [expr {double($step * $site) / $dbu}]
        }
        incr step -1
    }
    error "no site position puts the M5 pins of [$inst getName] on the top's tracks"
}

# Partitions: lanes 0 and 1 as drawn, lanes 2 and 3 mirrored, so that every
# lane's pin edge faces the centre column. Positions round down to the site
# grid and the pins' tracks, so that no channel grows past its width.
set x [expr {$ahb_region + $ahb_channel}]
set lane_x {}
foreach gap [list 0 $outer_channel] lane [lrange $lanes 0 1] {
    set x [on_track $lane [expr {$x + $gap}] R0]
    lappend lane_x $x
    set x [expr {$x + $lane_width}]
}
set parser_x [on_track $parser [expr {$x + $inner_channel}] R0]
set x [expr {$parser_x + $parser_width}]
foreach gap [list $inner_channel $outer_channel] lane [lrange $lanes 2 3] {
    set x [on_track $lane [expr {$x + $gap}] MY]
    lappend lane_x $x
    set x [expr {$x + $lane_width}]
}
set parser_y [expr {floor(($core_height - $parser_top_gap - $parser_height) / $row_height) * $row_height}]

foreach inst $lanes {
    if {![regexp {u_lane(\d)} [$inst getName] -> lane]} {
        error "lane instance [$inst getName] has no number"
    }
    place_macro_at $inst [lindex $lane_x $lane] 0.0 [expr {$lane < 2 ? "R0" : "MY"}]
}
place_macro_at $parser $parser_x $parser_y R0

add_macro_halos 0.5 0.5

# M6 tracks over the clock pins
# A lane's clock pin is an M5 stub on the die's north edge, so the router can
# reach it only from M6 through a VIA56 whose M5 pad lies wholly on the pin.
# The platform's M6 grid did that for the 5.5:1 strip with 1 nm to spare, but
# at the 5:1 height its nearest track left the pad 31 nm into the lane's
# obstruction, a short at every lane tap. Where the grid misses such a pin,
# its offset moves to the one that leaves every such pin the most room. The
# parser's pin has room above it and is reached by an M5 stub.
set tech [ord::get_db_tech]
set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M6]]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
foreach box [[$tech findVia VIA56] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
        set pad_low [$box yMin]
        set pad_high [$box yMax]
    }
}
set die_top [[[ord::get_db_block] getDieArea] yMax]
set windows {}
foreach inst [concat $lanes [list $parser]] {
    set pin [[$inst findITerm core_clk] getBBox]
    if {[$pin yMax] < $die_top} {
        continue
    }
    lappend windows [list [expr {[$pin yMin] - $pad_low}] [expr {[$pin yMax] - $pad_high}]]
}
proc track_room {offset step windows} {
    set room {}
    foreach window $windows {
        lassign $window low high
        set track [expr {$offset + int(ceil(double($low - $offset) / $step)) * $step}]
        lappend room [expr {$track <= $high ? min($track - $low, $high - $track) : -1}]
    }
    return [tcl::mathfunc::min {*}$room]
}
if {$windows ne {} && [track_room $y_origin $y_step $windows] < 0} {
    set best_room -1
    for {set offset 0} {$offset < $y_step} {incr offset} {
        set room [track_room $offset $y_step $windows]
        if {$room > $best_room} {
            set best_room $room
            set y_origin $offset
        }
    }
    if {$best_room < 0} {
        error "no M6 track offset reaches every clock pin on the north edge"
    }
    odb::dbTrackGrid_destroy $grid
    make_tracks M6 -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
        -y_offset [expr {double($y_origin) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
    puts [format "floorplan: M6 tracks from y = %.3f um, %d nm of room at the lanes' clock pins" \
        [expr {double($y_origin) / $dbu}] [expr {$best_room * 1000 / $dbu}]]
}

source $::env(FLOW_DIR)/camden_ba/pins.tcl
