# Every pin shape of every partition instance joined by the routed top: a
# supply shape meets the top's grid of its net or lies on one of its own
# pin's shapes that does, and a signal pin has a net with a second member

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "partition pins: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# The top's supply shapes by net and layer, vias included
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                dict lappend grid "[$net getName] [[$shape getTechLayer] getName]" \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

set failures 0
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr instances
    set transform [$inst getTransform]
    set counts [dict create reached 0 on_reached 0 signals 0]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict incr counts signals
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                puts "[$inst getName] [$mterm getName]: signal pin on no net of the top"
                incr failures
            }
            continue
        }
        if {$net eq "NULL"} {
            puts "[$inst getName] [$mterm getName]: supply pin on no net"
            incr failures
            continue
        }
        set reached {}
        set missed {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                set key "[$net getName] [[$geometry getTechLayer] getName]"
                set hit 0
                if {[dict exists $grid $key]} {
                    foreach shape [dict get $grid $key] {
                        if {[overlaps $box $shape]} {
                            set hit 1
                            break
                        }
                    }
                }
                if {$hit} {
                    lappend reached $box
                } else {
                    lappend missed [list $key $box]
                }
            }
        }
        dict incr counts reached [llength $reached]
        foreach item $missed {
            lassign $item key box
            set covered 0
            foreach other $reached {
                if {[inside $box $other]} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                dict incr counts on_reached
            } else {
                puts [format "%s %s: shape at %.3f %.3f %.3f %.3f (top, um) meets no shape of the top's grid" \
                    [$inst getName] $key {*}[lmap value $box {expr {$value / 1000.0}}]]
                incr failures
            }
        }
    }
    puts [format "partition pins %s (%s): %d supply shapes reached by the top's grid, %d more lying on them, %d signal pins" \
        [$inst getName] [[$inst getMaster] getName] [dict get $counts reached] [dict get $counts on_reached] [dict get $counts signals]]
}
if {$instances == 0} {
    puts "partition pins: FAIL, no partition instance in $database"
    exit 1
}
if {$failures > 0} {
    puts "partition pins: FAIL, $failures pin shapes or pins of $instances partition instances not joined by the top, [file tail $database]"
    exit 1
}
puts "partition pins: PASS, every pin shape of $instances partition instances joined by the top, [file tail $database]"
