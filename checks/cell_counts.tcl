# Logic cells of a placed or routed level: standard cells less taps, end
# caps, fill and decap, as the requirements count cells as placed

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "cells $level: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

set logic 0
set left_out [dict create taps 0 fill 0 decap 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [string match TAPCELL* $name]} {
        dict incr left_out taps
    } elseif {[string match DECAP* $name]} {
        dict incr left_out decap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr left_out fill
    } else {
        incr logic
    }
}
if {$logic == 0} {
    puts "cells $level: FAIL, no logic cells in $database"
    exit 1
}
puts [format "cells %s: %d logic cells in %s, left out %d taps and end caps, %d fill, %d decap" \
    $level $logic [file tail $database] [dict get $left_out taps] [dict get $left_out fill] [dict get $left_out decap]]
