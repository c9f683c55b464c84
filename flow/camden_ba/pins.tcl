# Top pins: ingress on the north edge and egress on the south edge over the
# centre column, the clock at the column's north centre, the rest on the west

set centre_x0 [expr {$margin_x + $parser_x}]
set centre_x1 [expr {$centre_x0 + $parser_width}]

set north_pins {}
set south_pins {}
set west_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
        continue
    } elseif {[string match ingress_* $name]} {
        lappend north_pins $name
    } elseif {[string match egress_* $name]} {
        lappend south_pins $name
    } else {
        lappend west_pins $name
    }
}

place_pin -pin_name core_clk -layer M5 \
    -location [list [expr {($centre_x0 + $centre_x1) / 2}] $core_height] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_pins -region top:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names $south_pins -region bottom:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
