# Lane pins: everything on the east edge on M4, the clock at the north centre

set clock_pin core_clk
set edge_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne $clock_pin} {
        lappend edge_pins $name
    }
}

set_io_pin_constraint -pin_names $edge_pins -region right:*
set die [ord::get_die_area]
place_pin -pin_name $clock_pin -layer M5 \
    -location [list [expr {([lindex $die 0] + [lindex $die 2]) / 2}] [lindex $die 3]] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
