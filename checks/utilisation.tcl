# Utilisation of a partition: standard-cell area over the core less the macros

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set targets {ba_lane 54 ba_parser 52}
set below 1.0
set above 1.0

if {![dict exists $targets $level]} {
    puts "utilisation $level: FAIL, no target for this level"
    exit 1
}
set target [dict get $targets $level]
if {![file exists $database]} {
    puts "utilisation $level: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill, decap, taps and end caps are not logic and stay out of the cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set figures [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros), target %s%% (%.1f to %.1f), %s" \
    $utilisation $cell_area $core_area $macro_area $target [expr {$target - $below}] [expr {$target + $above}] [file tail $database]]
if {$utilisation < $target - $below || $utilisation > $target + $above} {
    puts "utilisation $level: FAIL, $figures"
    exit 1
}
puts "utilisation $level: PASS, $figures"
