# Clock arrivals at the partitions' clock pins (the taps) and at registers

# Partition instance names and their core_clk pins
proc tap_pins {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [$inst getName] [get_pins [$inst getName]/core_clk]
        }
    }
    return $found
}

# Early and late arrival of the rising core_clk edge at a pin, in ps
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin] in scene $scene"
    }
    return [list $early $late]
}

# Tap arrivals midway between early and late: {corner {partition ps}}
proc tap_arrivals {} {
    set found [dict create]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        dict for {name pin} [tap_pins] {
            dict set found $corner $name [expr {[tcl::mathop::+ {*}[rise_arrival $pin $corner]] / 2}]
        }
    }
    return $found
}

# Largest spread of the tap arrivals over the corners, in ps
proc tap_spread {} {
    set worst 0.0
    dict for {corner arrivals} [tap_arrivals] {
        set values [dict values $arrivals]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $worst
}

# Tap positions in microns: {partition {x y}}
proc tap_positions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm core_clk] getBBox]
            dict set found [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    return $found
}

# A Liberty table's value at one slew, by linear interpolation
proc table_value {text template values slew} {
    set numbers [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $numbers 0]
    }
    if {![regexp [format {lu_table_template\(%s\) \x7b[^\x7d]*index_1\("([^"]*)"\)} $template] $text -> index]} {
        error "no index for the template $template"
    }
    set points [split $index ,]
    set last [expr {[llength $points] - 1}]
    set slew [expr {min(max($slew, [lindex $points 0]), [lindex $points $last])}]
    for {set i 0} {$i < $last} {incr i} {
        set x0 [lindex $points $i]
        set x1 [lindex $points [expr {$i + 1}]]
        if {$slew <= $x1} {
            set y0 [lindex $numbers $i]
            set y1 [lindex $numbers [expr {$i + 1}]]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $numbers $last]
}

# A partition's own insertion, least and most, in ps, from its timing view
# read at the slew that the tap sees. Empty when the view has no tree.
proc view_insertion {view corner slew} {
    set channel [open ${view}_$corner.lib]
    set text [read $channel]
    close $channel
    set found {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]*)"\)} $side]
        if {[regexp $pattern $text -> template values]} {
            lappend found [table_value $text $template $values $slew]
        }
    }
    # The view's earliest register carries the SDC's early derate of 0.95
    # and its latest the late derate of 1.05. Both are taken out, so that
    # every figure here lies midway between early and late, as in the tree
    # reports of each level's own run.
    if {[llength $found] == 2 && [lindex $found 1] > 0} {
        lassign $found least most
        return [list [format %.1f [expr {$least / 0.95}]] [format %.1f [expr {$most / 1.05}]] "timing view"]
    }
    return {}
}
