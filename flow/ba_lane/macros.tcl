# Lane macros: four columns of 256x64 banks and the two lengths macros
#
# Bank 0 stands on the west edge and faces bank 1 across the middle channel.
# Bank 2 faces the east channel, and bank 3 either faces it too (R0) or
# faces the pin channel (MY), so no channel carries the pins of more than
# two columns and the band in front of bank 3 is left to the wires that
# cross the lane. Buffer 0 is the north row and buffer 1 the south row, with
# the band between.

# Banks 1 and 2 stand back to back. Rounded to the site grid they would
# stand 0.02 um apart, under the M4 spacing of their obstructions, so they
# keep two sites between them.
set back_to_back [expr {2 * $site_width}]
set column_x {}
set x 0.0
foreach gap [list 0 $lane_middle_channel $back_to_back $lane_east_channel] {
    set x [snap_up [expr {$x + $gap}] $site_width]
    lappend column_x $x
    set x [expr {$x + $sram_width}]
}
set column_orient $lane_column_orient
set south_y 0.0

# A bank's clock, address and enables are at the top of its pin edge, so in
# the south row they face the band. Where the north row is turned upside
# down too, its own face the band and a column in a channel without rows
# gets its clock from the band. Turned, the pins land on the M4 tracks only
# half a grid step lower, so the row steps down 1.08 um and the lane keeps
# its height.
set north_orient $column_orient
set north_row_y $north_y
if {$lane_north_turned} {
    set north_orient [lmap orient $column_orient {dict get {R0 MX MY R180} $orient}]
    set north_row_y [expr {$north_y - $macro_y_grid / 2}]
}

foreach inst [find_macros fakeram_256x64] {
    if {![regexp {u_bank_b(\d)_(\d)} [$inst getName] -> buffer bank]} {
        error "bank macro [$inst getName] has no buffer and bank in its name"
    }
    if {$buffer == 0} {
        place_macro_at $inst [lindex $column_x $bank] $north_row_y [lindex $north_orient $bank]
    } else {
        place_macro_at $inst [lindex $column_x $bank] $south_y [lindex $column_orient $bank]
    }
}

# Lengths macros stand upright east of bank 3's column, one at each end of
# the pin channel, with their pins facing east into it. At 28 um they are
# taller than the 5.5:1 lane's band, and across any band they would cut its
# tracks. The lengths FIFO and the drain sit in the pin channel beside them.
set regfile_height 28.0
set regfile_x [snap_up [expr {[lindex $column_x 3] + $sram_width + $lane_lengths_setback}] $site_width]
set regfile_y [list [snap_down [expr {$core_height - $regfile_height}] $macro_y_grid] $south_y]

foreach inst [find_macros fakeregfile_64x64] {
    if {![regexp {u_lengths_b(\d)} [$inst getName] -> buffer]} {
        error "lengths macro [$inst getName] has no buffer in its name"
    }
    place_macro_at $inst $regfile_x [lindex $regfile_y $buffer] MY
}

# Keep-outs
set macro_halo_x 0.5
set macro_halo_y 0.5
add_macro_halos $macro_halo_x $macro_halo_y
