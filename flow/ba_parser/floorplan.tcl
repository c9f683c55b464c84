# Parser floorplan: the north part of the centre column, its width the
# outline's and its height set by the netlist's cell area

set site_width 0.054
set row_height 0.27
source $::env(FLOW_DIR)/outline/$::env(OUTLINE).tcl
set core_width $parser_width

# The core is sized for 52% once routed. Scan flops and placement repair add
# about 17% to the synthesised area, and the tree, the ingress hold cells and
# repair after the tree another 7% (51.9% placed and 55.7% routed on 0831f1d).
set placement_growth 1.17
set routed_growth 1.07
set utilisation 0.52

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {$cell_area * $placement_growth * $routed_growth / $utilisation}]
set die_rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set die_height [expr {$die_rows * $row_height}]

# The rails stop 4 sites short of the side edges, so that the supply pins are
# only the M5 straps. The core also keeps one row clear of the north and south
# edges: a rail on the die's edge takes vias to the M5 straps that reach 19 nm
# past the outline, and the straps are the partition's supply pins. The die
# keeps the height that the area gives, so those two rows come out of the core.
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set core_rows [expr {$die_rows - 2}]
puts [format "parser: %.0f um2 of cells, die %.3f x %.2f um, core %d rows" \
    $cell_area [expr {$core_width + 2 * $margin_x}] $die_height $core_rows]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] $die_height] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$die_height - $margin_y}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M5 -clock M4-M5

source $::env(FLOW_DIR)/ba_parser/pins.tcl
