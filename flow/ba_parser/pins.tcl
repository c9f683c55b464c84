# Parser pins on M5: ingress from the north edge, tags and test toward the
# hub on the south edge, the clock at the north centre

set north_pins {}
set south_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
        continue
    } elseif {[string match ingress_* $name]} {
        lappend north_pins $name
    } else {
        lappend south_pins $name
    }
}

set die [ord::get_die_area]
place_pin -pin_name core_clk -layer M5 \
    -location [list [expr {([lindex $die 0] + [lindex $die 2]) / 2}] [lindex $die 3]] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
