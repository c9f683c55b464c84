# Leaf root matching: where each leaf root takes the clock, and its size

source $::env(FLOW_DIR)/camden_ba/taps.tcl

# The hub's and the AHB region's leaf trees are built apart, and their
# registers can come tens of ps apart, or far from the partitions' registers.
# Each root may take the net that it is on or any net of the H-tree ahead of
# the taps that has a pin within reach of it, in one of several sizes. Each
# group's mean arrival is held against the partitions' mean register arrival
# (tap plus the timing view's own insertion) at the worse corner, since the
# top's registers and the partitions' together make the skew across
# partitions. Every 20th register of each group stands for the group.
# The sources are found by position, because the stage that matches moves
# with the partitions' own insertion: the 5:1 lanes came about 25 ps later
# than the 5.5:1 ones, and the hub's registers then needed the parser leg's
# later stages.
set root_reach 10.0
proc sources_near {root nets reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $root]
    lassign [$inst getLocation] root_x root_y
    set found [list [[[$inst findITerm A] getNet] getName]]
    foreach name $nets {
        if {[string match htree_tap_* $name] || $name in $found} {
            continue
        }
        foreach iterm [[$block findNet $name] getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {hypot($x - $root_x, $y - $root_y) <= $reach * $dbu} {
                lappend found $name
                break
            }
        }
    }
    return $found
}
set root_choices [dict create]
foreach root {htree_root_hub htree_root_ahb_core} {
    dict set root_choices $root [sources_near $root $htree_nets $root_reach]
    puts "leaf match: $root may take [join [dict get $root_choices $root] {, }]"
}
set root_sizes {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

set samples [dict create htree_root_hub {} htree_root_ahb_core {}]
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [incr count] % 20} {
        continue
    }
    set module [lindex [split [string map {\\ ""} [get_full_name $cell]] "./"] 0]
    dict lappend samples [expr {$module in $ahb_modules ? "htree_root_ahb_core" : "htree_root_hub"}] $pin
}

# Partitions' mean register arrival at each corner
proc partition_target {scene} {
    set sum 0.0
    set count 0
    dict for {name pin} [tap_pins] {
        set design [get_property [get_cells $name] ref_name]
        set view [lsearch -inline -glob $::env(BLOCK_VIEWS) */$design]
        set own [view_insertion $view $scene [get_property $pin slew_max]]
        if {$own eq ""} {
            error "leaf match: the timing view of $name carries no tree at $scene"
        }
        lassign $own least most
        set sum [expr {$sum + [tcl::mathop::+ {*}[rise_arrival $pin $scene]] / 2 + ($least + $most) / 2}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc leaf_gap {samples} {
    set worst 0.0
    foreach scene [sta::scenes] {
        set target [partition_target [$scene name]]
        dict for {root pins} $samples {
            set sum 0.0
            foreach pin $pins {
                set sum [expr {$sum + [tcl::mathop::+ {*}[rise_arrival $pin [$scene name]]] / 2}]
            }
            set worst [expr {max($worst, abs($sum / [llength $pins] - $target))}]
        }
    }
    return $worst
}

proc hang_root {root net_name} {
    set input [[[ord::get_db_block] findInst $root] findITerm A]
    $input disconnect
    $input connect [[ord::get_db_block] findNet $net_name]
    estimate_parasitics -placement
}

# Sources nearest the pin are tried first, each pair at every size, and the
# first pair that brings both groups within the specification's tap arrival
# spread (15 ps) of the partitions' mean is kept, or else the closest pair.
# A deeper source loads a leg that feeds a tap after the tap match has sized
# it. With the hub's root on the parser leg's second net, the routed 5.5:1
# top had its parser tap 13 ps behind the lanes' (16.2 ps of spread at SS).
set spread_limit 15.0
set first_sizes [dict create]
foreach root [dict keys $root_choices] {
    dict set first_sizes $root [get_property [get_cells $root] ref_name]
}

proc match_pair {hub_net ahb_net} {
    set pair [dict create htree_root_hub $hub_net htree_root_ahb_core $ahb_net]
    dict for {root net} $pair {
        replace_cell [get_cells $root] [dict get $::first_sizes $root]
        hang_root $root $net
    }
    set best [leaf_gap $::samples]
    set sizes {}
    dict for {root net} $pair {
        set inst [get_cells $root]
        set size [get_property $inst ref_name]
        foreach candidate $::root_sizes {
            replace_cell $inst $candidate
            set gap [leaf_gap $::samples]
            if {$gap < $best - 0.05} {
                set best $gap
                set size $candidate
            }
        }
        replace_cell $inst $size
        lappend sizes $size
    }
    return [list $best $hub_net $ahb_net {*}$sizes]
}

puts [format "leaf match: groups up to %.1f ps from the partitions' registers before" [leaf_gap $samples]]
set kept {}
foreach hub_net [dict get $root_choices htree_root_hub] {
    foreach ahb_net [dict get $root_choices htree_root_ahb_core] {
        set result [match_pair $hub_net $ahb_net]
        if {$kept eq "" || [lindex $result 0] < [lindex $kept 0] - 0.05} {
            set kept $result
        }
        if {[lindex $kept 0] <= $spread_limit} {
            break
        }
    }
    if {[lindex $kept 0] <= $spread_limit} {
        break
    }
}
lassign $kept gap hub_net ahb_net hub_size ahb_size
foreach root {htree_root_hub htree_root_ahb_core} net [list $hub_net $ahb_net] size [list $hub_size $ahb_size] {
    hang_root $root $net
    replace_cell [get_cells $root] $size
    puts [format "leaf match: %s on %s as %s" $root $net $size]
}
puts [format "leaf match: groups up to %.1f ps from the partitions' registers after" [leaf_gap $samples]]
