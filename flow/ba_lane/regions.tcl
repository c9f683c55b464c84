# Lane placement guides, from the placed macros

source $::env(FLOW_DIR)/common/macro_utils.tcl
source $::env(FLOW_DIR)/common/placement_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc box_microns {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Columns and band
foreach inst [find_macros fakeram_256x64] {
    regexp {u_bank_b(\d)_(\d)} [$inst getName] -> buffer bank
    lassign [box_microns $inst] x0 y0 x1 y1
    set column($bank) [list $x0 $x1]
    set pins_east($bank) [expr {[$inst getOrient] eq "MY"}]
    if {$buffer == 0} {
        set band_y1 $y0
    } else {
        set band_y0 $y1
    }
}

# The strip of channel in front of a bank's pins
set queue_width 5.0
proc pin_strip {bank} {
    global column pins_east queue_width core_x0
    lassign $column($bank) x0 x1
    if {$pins_east($bank)} {
        return [list $x1 [expr {$x1 + $queue_width}]]
    }
    return [list [expr {max($core_x0, $x0 - $queue_width)}] $x0]
}

set groups [group_cells {
    column0 {^g_bank\[0\]\.|^u_bank_b\d_0\.}
    column1 {^g_bank\[1\]\.|^u_bank_b\d_1\.}
    column2 {^g_bank\[2\]\.|^u_bank_b\d_2\.}
    east {^g_bank\[3\]\.|^u_bank_b\d_3\.|^u_feature_table\.|^u_address\.|^u_drain\.|^u_lengths_fifo\.|^u_input\.}
}]

# Synthesis selects the buffer of each bank's read data in one cell that
# takes both macros of the column. Those cells go with the column, so only
# one read bus a column crosses the band.
set column_mux {}
foreach inst [find_macros fakeram_256x64] {
    regexp {u_bank_b\d_(\d)} [$inst getName] -> bank
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            lappend reads([$load getInst]) "$bank [$inst getName]"
        }
    }
}
set mux_of {}
foreach cell [array names reads] {
    set sources [lsort -unique $reads($cell)]
    set banks [lsort -unique [lmap source $sources {lindex $source 0}]]
    if {[llength $sources] == 2 && [llength $banks] == 1 && ![[$cell getMaster] isBlock]} {
        dict lappend column_mux [lindex $banks 0] $cell
        dict set mux_of $cell [lindex $banks 0]
    }
}
foreach group [dict keys $groups] {
    dict set groups $group [lmap cell [dict get $groups $group] {
        if {[dict exists $mux_of $cell]} continue
        set cell
    }]
}

# Queues 0 to 2 write both macros of their column, so each stays in the
# channel in front of its column's pins, with the column's read selection.
# They stay out of the band, which needs its tracks for the signals that
# cross the lane.
foreach bank {0 1 2} {
    lassign [pin_strip $bank] x0 x1
    set cells [lsort -unique [concat [dict get $groups column$bank] [dict get $column_mux $bank]]]
    guide_cells column$bank $cells [list [list $x0 $core_y0 $x1 $core_y1]]
}

# Everything that talks to the pins, to the feature table, to the lengths
# macros or to bank 3 stays east of bank 3's column and in the band in front
# of it, so that only the entries for banks 0 to 2, their read data and the
# drain's read address cross the column
set east_cells [lsort -unique [concat [dict get $groups east] [dict get $column_mux 3]]]
guide_cells east $east_cells [list \
    [list [lindex $column(3) 0] $band_y0 [lindex $column(3) 1] $band_y1] \
    [list [lindex $column(3) 1] $core_y0 $core_x1 $core_y1]]
