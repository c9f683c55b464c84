# Tap report of the top at the one corner that CORNER names

# One corner a session, as at sign-off. The session ends with exit status 1
# when a limit is missed or a figure is missing.
set ::env(CORNERS) $::env(CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/camden_ba/views.tcl
read_db $::env(TAP_DB)
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/tree_timing.tcl
source $::env(FLOW_DIR)/camden_ba/taps.tcl

# A session of one corner has one scene, whatever its name
set scene [[lindex [sta::scenes] 0] name]
set routed [expr {![string match *4_cts.odb $::env(TAP_DB)]}]
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# The specification's limits in ps. TAP_LIMITS may tighten one for a test,
# as in TAP_LIMITS="spread 1", and never loosens it.
set limits [dict create insertion 595 spread 15 skew 80 across 100]
if {[info exists ::env(TAP_LIMITS)]} {
    dict for {name value} $::env(TAP_LIMITS) {
        if {![dict exists $limits $name]} {
            error "TAP_LIMITS names no limit $name"
        }
        dict set limits $name [expr {min([dict get $limits $name], $value)}]
    }
}
set limit_insertion [dict get $limits insertion]
set limit_spread [dict get $limits spread]
set limit_skew [dict get $limits skew]
set limit_across [dict get $limits across]
set failures {}
set lines {}
proc say {text} {
    upvar lines lines
    lappend lines $text
    puts $text
}

# A partition's own insertion from the last tree report of its own run, when
# its timing view does not carry its tree
proc run_insertion {design corner} {
    foreach {log label} {5_route route 4_cts cts} {
        set path [file join [file dirname $::env(RESULTS)] $design $log.log]
        if {![file exists $path]} {
            continue
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {[regexp "\n$label core_clk $corner: \\d+ registers, insertion (\[0-9.\]+) to (\[0-9.\]+) ps" \
            $text -> least most]} {
            return [list $least $most "$design $log"]
        }
    }
    return {}
}

# Taps
set arrivals [dict create]
set groups [dict create]
dict for {name pin} [tap_pins] {
    lassign [rise_arrival $pin $scene] early late
    dict set arrivals $name [list $early $late [expr {($early + $late) / 2}]]
    set design [get_property [get_cells $name] ref_name]
    set view [lsearch -inline -glob $::env(BLOCK_VIEWS) */$design]
    set own [view_insertion $view $corner [get_property $pin slew_max]]
    if {$own eq ""} {
        set own [run_insertion $design $corner]
    }
    dict set groups $name $own
}

# The top's own core_clk registers
set top_times {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    lassign [rise_arrival $pin $scene] early late
    lappend top_times [expr {($early + $late) / 2}]
}

say "tap report, corner $corner, [file tail $::env(TAP_DB)] with wires $wires, times in ps"
say ""
say [format "%-10s %10s %10s %10s %20s %16s %14s" tap "early" "late" "midway" "own insertion" "source" "to registers"]
set tap_times {}
set least_register 1e9
set most_register -1e9
foreach name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $name] early late middle
    lappend tap_times $middle
    set own [dict get $groups $name]
    if {$own eq ""} {
        say [format "%-10s %10.1f %10.1f %10.1f %20s %16s %14s" $name $early $late $middle "not known" "-" "-"]
        lappend failures "$name: its own insertion is in neither its timing view nor a tree report of its run"
        continue
    }
    lassign $own least most source
    set insertion [expr {$middle + $most}]
    say [format "%-10s %10.1f %10.1f %10.1f %20s %16s %14.1f" $name $early $late $middle "$least to $most" $source $insertion]
    set least_register [expr {min($least_register, $middle + $least)}]
    set most_register [expr {max($most_register, $insertion)}]
    if {$most - $least > $limit_skew} {
        lappend failures [format "%s: skew inside the partition %.1f ps, limit %s" $name [expr {$most - $least}] $limit_skew]
    }
}
if {[llength $top_times]} {
    set top_least [tcl::mathfunc::min {*}$top_times]
    set top_most [tcl::mathfunc::max {*}$top_times]
    say [format "%-10s %10s %10s %10s %20s %16s %14.1f" "top" "-" "-" "-" [format "%.1f to %.1f" $top_least $top_most] \
        "own registers" $top_most]
    set least_register [expr {min($least_register, $top_least)}]
    set most_register [expr {max($most_register, $top_most)}]
    if {$top_most - $top_least > $limit_skew} {
        lappend failures [format "top: skew among its own registers %.1f ps, limit %s" [expr {$top_most - $top_least}] $limit_skew]
    }
}

# Limits
set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
set across [expr {$most_register - $least_register}]
say ""
say [format "%-34s %10s %10s" figure "ps" "limit"]
say [format "%-34s %10.1f %10s" "tap arrival spread" $spread $limit_spread]
say [format "%-34s %10.1f %10s" "insertion to any register" $most_register $limit_insertion]
say [format "%-34s %10.1f %10s" "skew across partitions" $across $limit_across]
if {$spread > $limit_spread} {
    lappend failures [format "tap arrival spread %.1f ps, limit %s" $spread $limit_spread]
}
if {$most_register > $limit_insertion} {
    lappend failures [format "insertion %.1f ps, limit %s" $most_register $limit_insertion]
}
if {$across > $limit_across} {
    lappend failures [format "skew across partitions %.1f ps, limit %s" $across $limit_across]
}

# Neighbour paths: the lanes one channel from the hub are the near ones
set parser [lindex [lmap name [dict keys $arrivals] {
    expr {[get_property [get_cells $name] ref_name] eq "ba_parser" ? $name : [continue]}
}] 0]
set parser_x [lindex [dict get [tap_positions] $parser] 0]
set lane_distance {}
dict for {name point} [tap_positions] {
    if {$name ne $parser} {
        lappend lane_distance [list $name [expr {abs([lindex $point 0] - $parser_x)}]]
    }
}
set reach [dict create $parser centre]
foreach item [lrange [lsort -real -index 1 $lane_distance] 0 1] {
    dict set reach [lindex $item 0] near
}
foreach item [lrange [lsort -real -index 1 $lane_distance] 2 end] {
    dict set reach [lindex $item 0] far
}

proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

say ""
say [format "%-10s %-7s %28s %28s" partition reach "hold slack, top to partition" "hold slack, partition to top"]
foreach name [lsort [dict keys $arrivals]] {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */core_clk]
    set outputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {get_full_name $pin}]
    set into [worst_hold -to [get_pins $inputs]]
    set from [worst_hold -through [get_pins $outputs]]
    set cells {}
    foreach {label slack} [list "top to $name" $into "$name to top" $from] {
        if {$slack eq ""} {
            lappend cells "no path"
            lappend failures "$label: no hold path found"
        } else {
            lappend cells [format "%.1f ps" $slack]
            if {$slack < 0} {
                lappend failures [format "%s: hold slack %.1f ps" $label $slack]
            }
        }
    }
    say [format "%-10s %-7s %28s %28s" $name [dict get $reach $name] {*}$cells]
}

# Verdict
say ""
if {[llength $failures]} {
    foreach failure $failures {
        say "tap report $corner: FAIL, $failure"
    }
} else {
    say "tap report $corner: PASS"
}
set channel [open $::env(RESULTS)/tap_report_$corner.txt w]
puts $channel [join $lines \n]
close $channel
if {[llength $failures]} {
    exit 1
}
