# Lane macros: four columns of 256x64 banks and the two lengths macros
#
# Columns 0 and 1 stand back to back, as do columns 2 and 3, so every bank's
# pin edge faces a logic channel: column 0 the west channel, columns 1 and 2
# the middle channel, column 3 the pin channel along the east edge. Buffer 0
# is the north row and buffer 1 the south row, with the drain band between.

set column_x {}
set x $west_channel
foreach gap [list 0 0 $middle_channel 0] {
    set x [snap_up [expr {$x + $gap}] $site_width]
    lappend column_x $x
    set x [expr {$x + $sram_width}]
}
set column_orient {R0 MY R0 MY}
set south_y 0.0

foreach inst [find_macros fakeram_256x64] {
    if {![regexp {u_bank_b(\d)_(\d)} [$inst getName] -> buffer bank]} {
        error "bank macro [$inst getName] has no buffer and bank in its name"
    }
    set y [expr {$buffer == 0 ? $north_y : $south_y}]
    place_macro_at $inst [lindex $column_x $bank] $y [lindex $column_orient $bank]
}

# Lengths macros stand upright in the pin channel, 9 um east of bank 3's
# column, one at the north end and one at the south end. At 28 um they are
# taller than the band, and across it they would cut its M1-M4 tracks. At the
# ends they also leave the channel open where it meets the band. Their pins
# face west, so the lengths FIFO and the drain reach them without crossing a
# column.
set regfile_height 28.0
set regfile_gap 9.0
set regfile_x [snap_up [expr {[lindex $column_x 3] + $sram_width + $regfile_gap}] $site_width]
set regfile_y [list [snap_down [expr {$core_height - $regfile_height}] $macro_y_grid] $south_y]

foreach inst [find_macros fakeregfile_64x64] {
    if {![regexp {u_lengths_b(\d)} [$inst getName] -> buffer]} {
        error "lengths macro [$inst getName] has no buffer in its name"
    }
    place_macro_at $inst $regfile_x [lindex $regfile_y $buffer] R0
}

# Keep-outs
set macro_halo_x 0.5
set macro_halo_y 0.5
add_macro_halos $macro_halo_x $macro_halo_y
