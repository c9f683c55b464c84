# Global routing stage, second session: the design on the real tracks

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/4_groute_unchecked.odb

# Pass rule
# The design may end over the capacity that the layer adjustments leave,
# because the routing stage repairs it again, and the routing stage is judged
# by its detailed route, which must end with no violation. What this stage
# does not let through is a design that needs more than the real tracks: routed without the adjustments, no gcell may end
# over capacity, except at a macro's pin edge. There the router takes the
# gcell that holds the pins as blocked on M2 and M4 and counts each pin's own
# wire as overflow, where the detailed router reaches the pins from the
# channel (runs/lane_routability.rst).
set_global_routing_layer_adjustment M2-M5 0

# The first session's congestion markers are kept in the database, and the
# router would write them to this report if its own route has none
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
set track_report $::env(RESULTS)/4_groute_tracks.rpt
file delete $track_report
global_route -congestion_report_file $track_report -allow_congestion

# Gcells at the macros' pin edges: each signal pin's gcell and two either side
set dbu [$block getDbUnitsPerMicron]
set grid_x [[$block getGCellGrid] getGridX]
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pin_edges [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2) / $pitch}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2) / $pitch}]
        foreach dx {-2 -1 0 1 2} {
            foreach dy {-2 -1 0 1 2} {
                dict set pin_edges [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
            }
        }
    }
}

# Tracks over capacity, at the pin edges and away from them
set total 0
set outside 0
set worst {}
set over 0
if {[file exists $track_report]} {
    set channel [open $track_report]
    while {[gets $channel line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            set over [expr {$usage - $capacity}]
        } elseif {$over > 0 && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
            incr total $over
            set gcell [list [expr {int(floor(($x * $dbu + $pitch / 2) / $pitch))}] \
                [expr {int(floor(($y * $dbu + $pitch / 2) / $pitch))}]]
            if {![dict exists $pin_edges $gcell]} {
                incr outside $over
                lappend worst [list $over $x $y]
            }
            set over 0
        }
    }
    close $channel
}
puts "overflow on the real tracks: $total, of which away from the macros' pin edges: $outside"
foreach gcell [lrange [lsort -integer -decreasing -index 0 $worst] 0 4] {
    lassign $gcell over x y
    puts "  $over over at ($x, $y) um"
}

# A failed route is kept under another name, so that make runs the stage
# again and fails again
if {$outside > 0} {
    file rename -force $::env(RESULTS)/4_groute_unchecked.odb $::env(RESULTS)/4_groute_overflow.odb
    error "global routing needs $outside tracks more than there are, away from the macros' pin edges"
}
file rename -force $::env(RESULTS)/4_groute_unchecked.odb $::env(RESULTS)/4_groute.odb
