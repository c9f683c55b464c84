# Floorplan and scan check of a placed level (CHECK_DB names another database)

# Targets by level
set targets {
    ba_lane {
        utilisation 54 pin_layers {M4 M5} top_layer M5 supply_layer M5
        sides {core_clk north * east} clock_over {}
    }
    ba_parser {
        utilisation 52 pin_layers {M4 M5} top_layer M5 supply_layer M5
        sides {core_clk north ingress_* north * south} clock_over {}
    }
    camden_ba {
        utilisation {} pin_layers {M4 M5} top_layer M7 supply_layer M9
        sides {core_clk north core_rst_n north ingress_* north egress_* south * west} clock_over u_parser
        channel_most 12.0 aspect {4.95 5.05}
    }
}
# The target holds on the routed partition. The tree, hold and routing repair
# add 3.5 to 4 points after placement, and the routed check allows a point
# either side, so the placed figure must lie 2 to 6 points under the target.
set utilisation_below 6.0
set utilisation_above -2.0
set least_halo 0.5
set least_channel 4.0
set clock_pin_offset 2.0
set synchroniser_first_stage {(^|[./])stage1(\[[0-9]+\])?(\$|$)}

set level $::env(DESIGN)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS)/3_place.odb"}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![dict exists $targets $level]} {
    error "no targets for level $level"
}
set target [dict get $targets $level]
if {![file exists $database]} {
    error "no database $database"
}
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros and cells
set macros {}
set cell_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        incr tap_count
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilisation: standard-cell area over the core less the macros
set goal [dict get $target utilisation]
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set figures [format "cells %.0f um2, core %.0f um2, macros %.0f um2, utilisation %.1f%%" \
    $cell_area $core_area $macro_area $utilisation]
if {$goal eq ""} {
    pass "utilisation not held at this level ($figures)"
} elseif {$utilisation > $goal + $utilisation_above || $utilisation < $goal - $utilisation_below} {
    fail "utilisation $figures, target $goal% routed, so [expr {$goal - $utilisation_below}] to [expr {$goal + $utilisation_above}]% placed, [file tail $database]"
} else {
    pass "utilisation $figures, target $goal% routed, so [expr {$goal - $utilisation_below}] to [expr {$goal + $utilisation_above}]% placed, [file tail $database]"
}

# Macros: grid, status, upright, keep-outs, pin edge facing a channel
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        fail "$name is off the placement grid at ([microns [$box xMin]], [microns [$box yMin]])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "$name is turned [$inst getOrient]: its M4 supply stripes would run along the M5 straps"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
    }

    # Keep-out: a halo of at least least_halo, and no row inside it
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $least_halo - 1e-6} {
        fail "$name has no halo of $least_halo um"
    } else {
        set keep_x [$halo xMin]
        set keep_y [$halo yMin]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $keep_x && [$row_box xMax] > [$box xMin] - $keep_x
                && [$row_box yMin] < [$box yMax] + $keep_y && [$row_box yMax] > [$box yMin] - $keep_y} {
                fail "$name: row [$row getName] enters its keep-out"
                break
            }
        }
    }

    # Pin edge: the edge with most signal pins faces at least least_channel
    # of core clear of other macros. An SRAM has all its pins there, a
    # partition its clock pin on the north edge and the parser its ingress
    # pins on the north edge as well.
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            west [expr {abs([$pin xMin] - [$box xMin])}] east [expr {abs([$box xMax] - [$pin xMax])}] \
            south [expr {abs([$pin yMin] - [$box yMin])}] north [expr {abs([$box yMax] - [$pin yMax])}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr edges $nearest
    }
    if {[dict size $edges] == 0} {
        fail "$name has no signal pins"
        continue
    }
    if {[[$inst getMaster] getName] ni {ba_lane ba_parser} && [dict size $edges] != 1} {
        fail "$name has signal pins on edges {[dict keys $edges]}"
        continue
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
    set reach [expr {round($least_channel * [$block getDbUnitsPerMicron])}]
    switch $edge {
        west  {set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
        east  {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
        south {set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
        north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    }
    lassign $strip x0 y0 x1 y1
    set blocked ""
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        set blocked "the core's edge"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0
            && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            set blocked [$other getName]
        }
    }
    if {$blocked ne ""} {
        fail "$name ([$inst getOrient]) has its pins on the $edge edge, facing $blocked"
    } else {
        pass "$name [$inst getOrient], pins on the $edge edge facing a channel"
    }
}

# Aspect ratio of the die, long edge west to east
if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] least most
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set ratio [expr {$width / $height}]
    set figures [format "die %.3f x %.3f um, aspect %.3f, limits %.2f to %.2f west to east" $width $height $ratio $least $most]
    if {$ratio < $least || $ratio > $most} {
        fail $figures
    } else {
        pass $figures
    }
}

# Channels between neighbouring blocks
if {[dict exists $target channel_most]} {
    set limit [dict get $target channel_most]
    set widest 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set nearest ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                }
            }
        }
        if {$nearest ne "" && $nearest > $widest} {
            set widest $nearest
        }
        if {$nearest ne "" && $nearest > $limit + 1e-6} {
            fail "the channel east of [$inst getName] is $nearest um wide, over $limit um"
        }
    }
    pass [format "channels at most %.3f um wide, limit %.1f um" $widest $limit]
}

# Pins: sides, layers, clock at the north centre
set sides [dict get $target sides]
set pin_layers [dict get $target pin_layers]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} {
                incr wrong_layer
                if {$wrong_layer <= 5} {
                    fail "pin $name is on $layer"
                }
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            if {$side ne $wanted} {
                incr wrong_side
                if {$wrong_side <= 5} {
                    fail "pin $name is on the $side edge, wanted $wanted"
                }
            }
            if {$name eq "core_clk"} {
                set centre_box $die
                if {[dict get $target clock_over] ne ""} {
                    set centre_box [[$block findInst [dict get $target clock_over]] getBBox]
                }
                set offset [microns [expr {abs($x - ([$centre_box xMin] + [$centre_box xMax]) / 2)}]]
                if {$offset > $clock_pin_offset} {
                    fail "core_clk is $offset um from the centre of its north edge"
                } else {
                    pass "core_clk at the centre of its north edge ($offset um off)"
                }
            }
        }
    }
}
if {$wrong_side == 0 && $wrong_layer == 0} {
    pass "[llength [$block getBTerms]] pins on their edges and layers {$pin_layers}"
}

# Supply: pins on the top supply layer, no wire above it
set supply_layer [dict get $target supply_layer]
set top_layer [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer} {
                fail "[$net getName] has a wire on [$layer getName], above $supply_layer"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no $name pin"
        continue
    }
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    if {[dict keys $layers] ne $supply_layer} {
        fail "$name pins on {[dict keys $layers]}, wanted $supply_layer"
    } else {
        pass "$name pins on $supply_layer"
    }
}

# Supply connections: every supply pin of every instance on VDD or VSS
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$unconnected == 0} {
    pass "every supply pin on VDD or VSS"
}

# Routing layers: the flow's setting in the floorplan script
set floorplan_script $::env(FLOW_DIR)/$level/floorplan.tcl
set source [open $floorplan_script]
set text [read $source]
close $source
if {![regexp -line {^\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)} $text -> lowest highest]} {
    fail "$floorplan_script sets no signal routing layers"
} elseif {$highest ne [dict get $target top_layer]} {
    fail "signal routing up to $highest, wanted [dict get $target top_layer]"
} else {
    pass "signal routing $lowest to $highest"
}

# Taps: every row has one
set untapped 0
set taps_by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr taps_by_row [[$inst getBBox] yMin]
    }
}
foreach row [$block getRows] {
    if {![dict exists $taps_by_row [[$row getBBox] yMin]]} {
        incr untapped
    }
}
if {$tap_count == 0 || $untapped > 0} {
    fail "$tap_count taps, $untapped rows at a height without one"
} else {
    pass "$tap_count taps and end caps"
}

# Scan chains: from scan_in[c] through SI and QN to scan_out[c], every scan
# flop on exactly one chain, no chain ending on a synchroniser's first stage.
# The walk passes the buffers that repair puts on ports, lock-up latches and,
# at the top, the hardened blocks' own segments.
# Next element of a chain from a net: {flop INST}, {end}, or {} if none. The
# search passes buffers and inverters, lock-up latches and hardened blocks.
proc next_on_chain {net chain depth} {
    global scan_flops
    if {$net eq "NULL" || $net eq "" || $depth > 60} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return {end}
        }
    }
    set onward {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [dict exists $scan_flops $inst]} {
            return [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            lappend onward [[$inst findITerm Y] getNet]
        } elseif {[string match {DLL*} $master] && $pin eq "D"} {
            lappend onward [[$inst findITerm Q] getNet]
        } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
            lappend onward [[$inst findITerm "scan_out\[$chain\]"] getNet]
        }
    }
    foreach next_net $onward {
        set found [next_on_chain $next_net $chain [expr {$depth + 1}]]
        if {$found ne {}} {
            return $found
        }
    }
    return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chain_count
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= [dict size $scan_flops]} {
        set found [next_on_chain $net $chain 0]
        if {[lindex $found 0] ne "flop"} {
            set ended [expr {[lindex $found 0] eq "end"}]
            break
        }
        set next [lindex $found 1]
        if {[dict get $scan_flops $next] != 0} {
            fail "scan chain $chain passes [$next getName] a second time"
            break
        }
        dict set scan_flops $next [expr {$chain + 1}]
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "scan chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {$length == 0} {
        fail "scan chain $chain is empty"
    } elseif {[regexp $synchroniser_first_stage [$last getName]]} {
        fail "scan chain $chain ends on a synchroniser's first stage, [$last getName]"
    } else {
        pass "scan chain $chain: $length flops"
    }
}
set unchained 0
dict for {inst chain} $scan_flops {
    if {$chain == 0} {
        incr unchained
    }
}
if {$chain_count == 0} {
    fail "no scan_in ports"
} elseif {$unchained > 0} {
    fail "$unchained of [dict size $scan_flops] scan flops are on no chain"
} else {
    pass "[dict size $scan_flops] scan flops on $chain_count chains"
}

# A check that cannot run stops the script with an error, which fails as well
if {$failures > 0} {
    puts "check_floorplan $level: $failures failures"
    exit 1
}
puts "check_floorplan $level: pass"
