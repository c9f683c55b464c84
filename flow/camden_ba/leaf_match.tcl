# Leaf root matching: where each leaf root takes the clock, and its size

source $::env(FLOW_DIR)/camden_ba/taps.tcl

# The hub's and the AHB region's leaf trees are built apart, and their
# registers can come tens of ps apart, or far from the partitions' registers.
# Each root may take the net that it is on or any net of the H-tree ahead of
# the taps that has a pin within reach of it, in one of several sizes. The
# choice kept is the one that brings both groups' mean arrivals closest to
# the partitions' mean register arrival (tap plus the timing view's own
# insertion) at the worse corner, since the top's registers and the
# partitions' together make the skew across partitions. Every 20th register
# of each group stands for the group.
# The sources are found by position, because the stage that matches moves
# with the partitions' own insertion: the 5:1 lanes came about 25 ps later
# than the 5.5:1 ones, and the hub's registers then needed the parser leg's
# second stage.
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

puts [format "leaf match: groups up to %.1f ps from the partitions' registers before" [leaf_gap $samples]]
set best [leaf_gap $samples]
set kept [dict create]
dict for {root nets} $root_choices {
    dict set kept $root [lindex $nets 0]
}
foreach hub_net [dict get $root_choices htree_root_hub] {
    foreach ahb_net [dict get $root_choices htree_root_ahb_core] {
        hang_root htree_root_hub $hub_net
        hang_root htree_root_ahb_core $ahb_net
        set gap [leaf_gap $samples]
        if {$gap < $best - 0.05} {
            set best $gap
            dict set kept htree_root_hub $hub_net
            dict set kept htree_root_ahb_core $ahb_net
        }
    }
}
dict for {root net} $kept {
    hang_root $root $net
}
foreach root [dict keys $root_choices] {
    set inst [get_cells $root]
    set size [get_property $inst ref_name]
    foreach candidate $root_sizes {
        replace_cell $inst $candidate
        set gap [leaf_gap $samples]
        if {$gap < $best - 0.05} {
            set best $gap
            set size $candidate
        }
    }
    replace_cell $inst $size
    puts [format "leaf match: %s on %s as %s" $root [dict get $kept $root] $size]
}
puts [format "leaf match: groups up to %.1f ps from the partitions' registers after" [leaf_gap $samples]]
