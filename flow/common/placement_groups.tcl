# Placement groups by module, for guides that keep a unit's cells together

# Synthesis keeps the module path only in register names, so every other
# cell joins the group that most of the registers and cells around it have.
# Nets with more than max_fanout pins (clock, reset, enables) take no part.
# patterns: group names and regexps on instance names, in pairs
proc group_cells {patterns {max_fanout 24} {rounds 6}} {
    set block [ord::get_db_block]
    set members [dict create]
    array set label {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach {group pattern} $patterns {
            if {[regexp $pattern $name]} {
                set label($inst) $group
                break
            }
        }
    }

    for {set round 0} {$round < $rounds} {incr round} {
        set found {}
        foreach inst [$block getInsts] {
            if {[info exists label($inst)] || [[$inst getMaster] isBlock]
                || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            array unset votes
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getITermCount] > $max_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[info exists label($neighbour)]} {
                        incr votes($label($neighbour))
                    }
                }
            }
            set best ""
            set most 0
            foreach group [array names votes] {
                if {$votes($group) > $most} {
                    set most $votes($group)
                    set best $group
                }
            }
            if {$best ne ""} {
                lappend found $inst $best
            }
        }
        if {[llength $found] == 0} {
            break
        }
        array set label $found
    }

    foreach inst [array names label] {
        dict lappend members $label($inst) $inst
    }
    return $members
}

# Guide a group's cells into boxes given in microns; other cells may still
# be placed there
proc guide_cells {name insts boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    if {$region eq "NULL"} {
        error "region $name exists already"
    }
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "guide %s: %d cells in %s" $name [llength $insts] $boxes]
}
