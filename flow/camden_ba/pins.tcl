# Top pins: ingress on the north edge and egress on the south edge over the
# centre column, the clock at the column's north centre, the rest on the west.
# core_rst_n enters with ingress, because it gates ingress_ready in the parser
# within the port's budget; from the west edge its tree alone took 180 ps.

set centre_x0 [expr {$margin_x + $parser_x}]
set centre_x1 [expr {$centre_x0 + $parser_width}]

set north_pins {}
set south_pins {}
set west_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
        continue
    } elseif {[string match ingress_* $name] || $name eq "core_rst_n"} {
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
# The top's own M5 straps run to the south edge under the hub and to the
# north edge over the rows above the parser, so no M5 pin may land on a
# strap pair there (VDD and VSS, 0.12 um wide with 0.072 um between, every
# 5.4 um from 0.3 um into the core, as the power stage draws them), with
# 0.2 um kept clear each side
set strap_pitch 5.4
set strap_offset 0.3
set strap_pair 0.312
set strap_clearance 0.2
set excluded {}
for {set x [expr {$margin_x + $strap_offset}]} {$x < $centre_x1} {set x [expr {$x + $strap_pitch}]} {
    if {$x + $strap_pair + $strap_clearance > $centre_x0} {
        foreach edge {bottom top} {
            lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {$x - $strap_clearance}] \
                [expr {$x + $strap_pair + $strap_clearance}]]
        }
    }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks {*}$excluded
