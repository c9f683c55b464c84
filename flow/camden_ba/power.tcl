# Top power: M8 and M9 straps over the whole strip, dropping through M6 and M7
# onto the top's own M5 straps and onto the partitions' M5 supply pins

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / $dbu}]
set lane_box [[lindex [find_macros ba_lane] 0] getBBox]
set lane_middle [expr {([$lane_box yMin] + [$lane_box yMax]) / 2.0 / $dbu}]

# M8 pairs, VSS below VDD
# A stack from an M5 strap to M8 leaves an M6 pad as tall as the M8 strap is
# wide, and the kit allows M6 at most 0.64 um tall, so the straps are 0.6 um
# with the 0.5 um that wide M8 needs between them. -offset places the centre
# of a pair's VSS strap.
set strap_width 0.6
set strap_gap 0.5
set pair_height [expr {2 * $strap_width + $strap_gap}]
set to_vss_centre [expr {($strap_width + $strap_gap) / 2.0}]

# Sign-off feeds each partition's current into the middle of each of its pin
# shapes, which are the full-height M5 straps and a stub at each of their
# ends. The lanes' current therefore enters at mid-height and at the strip's
# north and south edges, and the drop is set by the stacks nearest those
# points (the pin's M5 runs at 3.9 ohm/um, a stack is about 3.5 ohm). So one
# pair lies across the lanes' mid-height and one along each long edge, and
# the rest are 10 um apart. Pairs every 5 um took 28% of the M6 tracks over
# the lanes, where the south band carries the drain streams, and the router
# could not close there.
set pair_pitch 10.0
# The south pair stands 0.1 um off the die's edge. Touching it, its VSS strap
# became an M8 pin beside the M9 straps, which are the top's only supply pins.
set south [expr {$strap_width / 2.0 + 0.1}]
set north [expr {$core_top - $pair_height}]

# The pairs between the edge pairs keep at least a pair's height clear of them
set lowest [expr {$south + 2 * $pair_height}]
set highest [expr {$north - 2 * $pair_height}]
set first [expr {$lane_middle - $to_vss_centre}]
set first [expr {$first - $pair_pitch * floor(($first - $lowest) / $pair_pitch)}]
set pairs [expr {int(floor(($highest - $first) / $pair_pitch)) + 1}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
    -offset $first -number_of_straps $pairs

add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch [expr {$north - $south}] \
    -offset $south -number_of_straps 2

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 4.0 -extend_to_boundary

# The stacks' default cut arrays break the V6 spacing, and the default array
# between M8 and M9 the kit's spacing rule, hence the cut pitches
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ba_lane ba_parser} \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078
