# Top power: M8 and M9 straps over the whole strip, dropping through M6 and M7
# onto the top's own M5 straps and onto the partitions' M5 supply pins

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M5 M8}
# The default via array between M8 and M9 breaks the kit's spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ba_lane ba_parser} \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M5 M8}
