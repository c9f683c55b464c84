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
    set pins_east($bank) [expr {[$inst getOrient] in {MY R180}}]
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
    column3 {^g_bank\[3\]\.|^u_bank_b\d_3\.}
    entrance {^u_address\.|^u_drain\.(?!u_output)}
    east {^u_feature_table\.|^u_drain\.u_output\.|^u_lengths_fifo\.|^u_input\.}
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

# Queues 0 to 2 sit in the band in front of their column and in their side
# of the channel's mouth, with the column's read selection, so that the entry
# bus reaches them along the band. In the channels' rows a queue's storage
# would pull the bus the whole height of the channel, which has too few
# tracks for it. A mouth stops at the next column, so that a narrow channel
# leaves the band in front of that column alone.
foreach bank {0 1 2} mouth {4.5 4.5 6.0} {
    lassign $column($bank) x0 x1
    if {$pins_east($bank)} {
        set x1 [expr {$x1 + min($mouth, [lindex $column([expr {$bank + 1}]) 0] - $x1)}]
    } else {
        set x0 [expr {$x0 - min($mouth, $x0 - [lindex $column([expr {$bank - 1}]) 1])}]
    }
    set cells [lsort -unique [concat [dict get $groups column$bank] [dict get $column_mux $bank]]]
    guide_cells column$bank $cells [list [list $x0 $band_y0 $x1 $band_y1]]
}

# Queue 3 keeps its strip in front of bank 3's pins, in the east channel or
# the pin channel, because the band in front of bank 3 carries every wire
# that crosses the lane and takes no cells
lassign [pin_strip 3] x0 x1
set cells [lsort -unique [concat [dict get $groups column3] [dict get $column_mux 3]]]
guide_cells column3 $cells [list [list $x0 $core_y0 $x1 $core_y1]]

# The address unit and the drain talk to every column, so they sit at the
# band's height at its east end, and their wires enter the band straight
# rather than round the corners of bank 3's macros. Everything else that
# talks to the pins or the lengths macros fills the rest of the pin channel.
set entrance_depth 14.0
set entrance_margin 4.0
set entrance_x0 [lindex $column(3) 1]
if {$pins_east(3)} {
    set entrance_x0 [lindex [pin_strip 3] 1]
}
set entrance_x1 [expr {$entrance_x0 + $entrance_depth}]
set entrance_y0 [expr {$band_y0 - $entrance_margin}]
set entrance_y1 [expr {$band_y1 + $entrance_margin}]
guide_cells entrance [dict get $groups entrance] [list [list $entrance_x0 $entrance_y0 $entrance_x1 $entrance_y1]]
guide_cells east [dict get $groups east] [list \
    [list $entrance_x0 $core_y0 $entrance_x1 $entrance_y0] \
    [list $entrance_x0 $entrance_y1 $entrance_x1 $core_y1] \
    [list $entrance_x1 $core_y0 $core_x1 $core_y1]]
