# Pins clear of the supply grid
# Pins are placed with the floorplan, before the grid exists. Where the grid
# tool adds a short strap of its own (an edge rail that lost its vias), the
# strap can land on a pin or beside it, which leaves markers that the router
# cannot clear. Such a pin is moved along its edge, track by track, to the
# nearest place that keeps clear of the supply shapes and of the other pins.

set pin_clearance 0.15
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($pin_clearance * $dbu)}]

# Supply shapes by layer
set supply_boxes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend supply_boxes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Pin shapes by layer
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc boxes_near {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

proc pin_is_clear {layer name box gap pin_gap supply_boxes pin_boxes} {
    if {[dict exists $supply_boxes $layer]} {
        foreach supply [dict get $supply_boxes $layer] {
            if {[boxes_near $box $supply $gap]} {
                return 0
            }
        }
    }
    foreach other [dict get $pin_boxes $layer] {
        if {[lindex $other 0] ne $name && [boxes_near $box [lrange $other 1 end] $pin_gap]} {
            return 0
        }
    }
    return 1
}

set moved 0
dict for {layer pins} $pin_boxes {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [$tech_layer getPitch]
    set pin_gap [expr {2 * $pitch - [$tech_layer getWidth]}]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    foreach pin $pins {
        lassign $pin name x0 y0 x1 y1
        if {[pin_is_clear $layer $name [list $x0 $y0 $x1 $y1] $clearance $pin_gap $supply_boxes $pin_boxes]} {
            continue
        }
        # Search both ways along the edge, one track at a time
        set found 0
        for {set step 1} {$step <= 100 && !$found} {incr step} {
            foreach sign {1 -1} {
                set shift [expr {$sign * $step * $pitch}]
                set box [expr {$vertical ? [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1] \
                                         : [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]}]
                if {[pin_is_clear $layer $name $box $clearance $pin_gap $supply_boxes $pin_boxes]} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            error "pin $name has no free track clear of the supply grid"
        }
        lassign $box bx0 by0 bx1 by1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($bx0 + $bx1) / 2.0 / $dbu}] [expr {($by0 + $by1) / 2.0 / $dbu}]] \
            -pin_size [list [expr {double($bx1 - $bx0) / $dbu}] [expr {double($by1 - $by0) / $dbu}]]
        puts [format "pin %s moved %.3f um along its edge, clear of the grid" $name [expr {double($shift) / $dbu}]]
        set index [lsearch -index 0 [dict get $pin_boxes $layer] $name]
        dict set pin_boxes $layer [lreplace [dict get $pin_boxes $layer] $index $index [list $name {*}$box]]
        incr moved
    }
}
puts "pins moved clear of the grid: $moved"
