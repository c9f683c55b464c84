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

# The grid's M5 straps reach the north and south edges in pairs (two 0.12 um
# straps 0.072 um apart, the first centred 0.3 um into the core, every
# 5.4 um). Pins are kept 0.15 um clear of each pair, because a pin beside or
# between the straps leaves end-of-line and short markers that the router
# cannot clear.
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_exclusions {}
for {set pair_left [expr {$core_left + 0.3 - 0.06}]} {$pair_left < [lindex $die 2]} {set pair_left [expr {$pair_left + 5.4}]} {
    set begin [format %.3f [expr {max(0.0, $pair_left - 0.15)}]]
    set end [format %.3f [expr {min([lindex $die 2], $pair_left + 0.312 + 0.15)}]]
    lappend strap_exclusions -exclude top:$begin-$end -exclude bottom:$begin-$end
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks {*}$strap_exclusions
