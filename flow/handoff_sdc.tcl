# Plain hand-off SDC of one level, mode and corner

# Routed level at one corner
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Project constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set target $::env(HANDOFF_SDC)
set written [file rootname $target].written
write_sdc $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

# Reference pins
# The timer takes the late arrival at the reference pin for an input's -max
# and the early one for its -min, and the other way round for an output,
# where the reference pin stands for the capturing register. A plain delay
# therefore gets the matching arrival added or subtracted on each side.
proc rising_arrival {pin clock} {
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $report -> early late]} {
        error "handoff sdc: no rising $clock arrival at $pin"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Output paths
# An output's reference pin also earns each path the common clock path
# pessimism between its launching register and the reference register, which
# a plain delay cannot carry. Each output therefore takes the credit of its
# own worst path on each side, signed as the timer applies it to the
# required time. Bounds that ignore clock latency (the resets
# to the gated outputs) see the budget without the reference arrival, so they
# get an exception of their own to each such output, written further down.
set credits {}
set bounded {}
foreach side {max min} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 20] {
        set port [get_full_name [get_property $path_end endpoint]]
        if {[$path_end is_output_delay] && ![dict exists $credits $port $side]} {
            dict set credits $port $side [sta::time_sta_ui [$path_end crpr]]
        } elseif {[$path_end is_path_delay]} {
            set start [get_property $path_end startpoint]
            if {[get_ports -quiet [get_full_name $start]] eq ""} {
                error "handoff sdc: a bound from [get_full_name $start] to $port starts inside the level, which is not handled"
            }
            set required [sta::time_sta_ui [$path_end data_required_time]]
            set key [list $port $side [get_full_name $start]]
            if {![dict exists $bounded $key] || $required < [dict get $bounded $key]} {
                dict set bounded $key $required
            }
        }
    }
}

set references {}
set delays {}
set statements {}
foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value middle pin tail]} {
        lappend statements $line
        continue
    }
    if {$command ni {set_input_delay set_output_delay} || [string match *-clock_fall* $middle]
        || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock]} {
        error "handoff sdc: cannot resolve the reference pin of: $line"
    }
    if {![dict exists $references $clock $pin]} {
        dict set references $clock $pin [rising_arrival $pin $clock]
    }
    lassign [dict get $references $clock $pin] early late
    set sides [regexp -all -inline -- {-m(?:in|ax)\M} $middle]
    if {$sides eq ""} {
        set sides {-min -max}
    }
    set middle [string trim [regsub -all -- {-m(in|ax)\M ?} $middle {}]]
    regexp {\{([^\}]+)\}} $tail -> port
    foreach side $sides {
        set arrival [expr {($command eq "set_input_delay") == ($side eq "-max") ? $late : $early}]
        if {$command eq "set_input_delay"} {
            set delay [expr {$value + $arrival}]
        } else {
            set credit [expr {[dict exists $credits $port [string range $side 1 end]] ? [dict get $credits $port [string range $side 1 end]] : 0.0}]
            set delay [expr {$value - $arrival - $credit}]
            dict set delays $port [string range $side 1 end] $delay
        }
        lappend statements [format "%s %.3f %s %s %s" $command $delay $middle $side $tail]
    }
}

# Latency-free bounds to the outputs keep the requirement they had
foreach statement $statements {
    if {[regexp {^set_m(ax|in)_delay } $statement] && ![string match {* -ignore_clock_latency*} $statement]} {
        error "handoff sdc: a bound that counts clock latency is not handled: $statement"
    }
}
dict for {key required} $bounded {
    lassign $key port side start
    if {$side eq "min"} {
        error "handoff sdc: a minimum bound from $start to $port is not handled"
    }
    if {![dict exists $delays $port max]} {
        continue
    }
    lappend statements [format "set_max_delay %.3f -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\]" \
        [expr {$required + [dict get $delays $port max]}] $start $port]
}
if {![dict size $references]} {
    error "handoff sdc: $::env(SDC) gave no port budget a reference pin, so the tree is not seen as built"
}

# Object lists that write_sdc gives as a Tcl list of one kind become one query
proc merge_lists {statement} {
    set pattern {\[list ((?:\[get_(?:ports|clocks|pins|cells) \{[^\}]+\}\] ?)+)\]}
    while {[regexp -indices $pattern $statement whole inner]} {
        set items [regexp -all -inline {\[(get_\w+) \{([^\}]+)\}\]} [string range $statement {*}$inner]]
        set kinds [lsort -unique [lmap {all kind names} $items {set kind}]]
        if {[llength $kinds] != 1} {
            break
        }
        set names [join [lmap {all kind names} $items {set names}]]
        set statement [string replace $statement {*}$whole "\[$kinds \{$names\}\]"]
    }
    return $statement
}
set statements [lmap statement $statements {merge_lists $statement}]

# Port lists
# Every delay that write_sdc gives carries -add_delay, so delays of one kind
# can share one command whatever their order.
set grouped {set_input_delay set_output_delay set_load set_driving_cell}
set keys {}
set lines {}
foreach statement $statements {
    set command [lindex [split $statement] 0]
    if {$command in $grouped && [regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $statement -> key port]} {
        if {$command in {set_input_delay set_output_delay} && ![string match {* -add_delay*} $key]} {
            error "handoff sdc: a port delay without -add_delay cannot be grouped: $statement"
        }
        if {![dict exists $keys $key]} {
            lappend lines [list group $key]
        }
        dict lappend keys $key $port
    } else {
        lappend lines [list line $statement]
    }
}

# A bus whose every bit shares a command is written as NAME[*]
proc port_list {ports} {
    set buses {}
    set names {}
    foreach port [lsort -dictionary $ports] {
        if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
            if {![dict exists $buses $bus]} {
                lappend names $bus\[*\]
            }
            dict lappend buses $bus $port
        } else {
            lappend names $port
        }
    }
    set result {}
    foreach name $names {
        set bus [string range $name 0 end-3]
        if {![dict exists $buses $bus]} {
            lappend result $name
        } elseif {[llength [dict get $buses $bus]] == [llength [get_ports $name]]} {
            lappend result $name
        } else {
            lappend result {*}[dict get $buses $bus]
        }
    }
    return $result
}

# Output
set conditions [dict get {SS "0.63 V, 100 C" TT "0.70 V, 25 C" FF "0.77 V, 0 C"} $corner]
set channel [open $target w]
puts $channel "# Generated by flow/handoff_sdc.tcl from $::env(SDC) at $corner ($conditions). Do not edit."
puts $channel "# Its port delays count from the clock arrival at one reference register of the build below and hold for that build only."
puts $channel "# Build: $::env(HANDOFF_BUILD)"
dict for {clock pins} $references {
    dict for {pin times} $pins {
        puts $channel [format "# %s reference register %s, early %.3f ps, late %.3f ps" $clock $pin {*}$times]
    }
}
puts $channel "# Inputs add the late arrival to -max and the early one to -min. Outputs subtract the early arrival from -max and the late one from -min,"
puts $channel "# less each output's common clock path credit against that register, and the resets' bounds to gated outputs are restated for these numbers."
puts $channel ""
foreach entry $lines {
    lassign $entry kind text
    if {$kind eq "line"} {
        puts $channel $text
        continue
    }
    set ports [port_list [dict get $keys $text]]
    set rows {}
    for {set first 0} {$first < [llength $ports]} {incr first 8} {
        lappend rows [join [lrange $ports $first [expr {$first + 7}]]]
    }
    puts $channel "$text \[get_ports \{[join $rows " \\\n    "]\}\]"
}
close $channel

# Plain SDC only: known commands, no reference pin and no substitution
set known {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate set_load set_driving_cell
    set_input_transition set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_units}
set channel [open $target]
set written_back [string map [list "\\\n" " "] [read $channel]]
close $channel
set count 0
foreach line [split $written_back \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    incr count
    set bare [regsub -all {\{[^\}]*\}} $line {}]
    if {[lindex [split $line] 0] ni $known || [string match *-reference_pin* $line] || [regexp {[$;]} $bare]} {
        error "handoff sdc: $target holds a line that is not plain SDC: $line"
    }
}
puts "handoff sdc $::env(DESIGN) [file tail $::env(SDC)] $corner: $count commands, [dict size $references] reference clocks, [file tail $target]"
