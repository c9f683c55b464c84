# Timing behind a built tree: propagated clocks, clock wire values and port
# budgets against the registers' mean clock arrival

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 (19 ohm/um on M5), so the stock value overstates insertion.
set_wire_rc -clock -layer M5

# The SDC is read again once the tree stands, so that every port delay is
# counted from the registers' mean clock arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Clock arrival at the registers of each clock, by corner: least, mean and
# most insertion and their spread
proc report_clock_tree {label} {
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        dict for {corner pins} [::clock_arrival::sinks $name] {
            set arrivals [dict values $pins]
            set least [tcl::mathfunc::min {*}$arrivals]
            set most [tcl::mathfunc::max {*}$arrivals]
            set mean [::clock_arrival::mean $pins]
            puts [format "%s %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
                $label $name $corner [llength $arrivals] $least $most $mean [expr {$most - $least}]]
        }
    }
}

# Worst setup and hold slack and their TNS at each corner
proc report_corner_slack {label} {
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label [$scene name] {*}$values]
    }
}
