# Flat timing of the top with every partition's routed netlist and parasitics,
# in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set levels {camden_ba ba_parser ba_lane}
set label "flat timing $mode $corner[expr {$development ? { (development run)} : {}}]"

# Inputs
# A missing netlist always fails. A missing SPEF fails too, except in a
# development run, which times those wires as ideal and never passes.
set missing {}
set unextracted {}
foreach level $levels {
    set netlist($level) $::env(FLAT_NETLIST_$level)
    set spef($level) $::env(FLAT_SPEF_$level)
    if {![file exists $netlist($level)]} {
        lappend missing $netlist($level)
    }
    if {![file exists $spef($level)]} {
        if {$development} {
            lappend unextracted $level
        } else {
            lappend missing $spef($level)
        }
    }
}
if {[llength $missing] > 0} {
    puts "$label: FAIL, cannot run, missing [join $missing {, }]"
    exit 1
}

# Link the three netlists into one flat design
set ::env(CORNER) $corner
source $::env(FLOW_DIR)/common/libraries.tcl
foreach level $levels {
    read_verilog $netlist($level)
}
link_design -hier camden_ba

# Parasitics: the top's own nets, then each partition instance's
set partitions {u_parser ba_parser u_lane0 ba_lane u_lane1 ba_lane u_lane2 ba_lane u_lane3 ba_lane}
foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        puts "$label: FAIL, no instance $instance of $level in the linked design"
        exit 1
    }
}
if {"camden_ba" ni $unextracted && [catch {read_spef $spef(camden_ba)} message]} {
    puts "$label: FAIL, cannot read $spef(camden_ba): $message"
    exit 1
}
foreach {instance level} $partitions {
    if {$level ni $unextracted && [catch {read_spef -path $instance $spef($level)} message]} {
        puts "$label: FAIL, cannot read $spef($level) for $instance: $message"
        exit 1
    }
}

# Every driver must have its whole net extracted, across the partition
# boundaries too. A driver that drives nothing (an unread input port, the
# unused carry or sum of an adder cell) has no wire to extract, and is
# counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set dangling 0
set listed {}
foreach line [split $annotation \n] {
    if {[regexp {Found ([0-9]+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![info exists section]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {$net ne "" && [llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr dangling
    } elseif {$object ne "" && $net eq ""} {
        incr dangling
    } elseif {$section eq "none"} {
        incr unannotated
        lappend listed $name
    } else {
        incr partial
        lappend listed $name
    }
}
set annotation_figures "$unannotated drivers without parasitics, $partial partly without, $dangling driving nothing"
if {[llength $listed] > 0} {
    puts "without parasitics, first of them: [lrange $listed 0 9]"
}
if {!$development && $unannotated + $partial > 0} {
    puts "$label: FAIL, $annotation_figures"
    exit 1
}

# Constraints of the top. With the trees built, clocks are propagated and
# the SDC's port budgets count from the registers' mean clock arrival. A
# development run keeps ideal clocks, since the levels without SPEF have no
# tree yet either.
# The top's port budgets count from the mean clock arrival of the registers
# that the top's own sign-off sees, its own. Flat, the SDC's mean would take
# in every partition's registers as well, so a copy of the SDC takes the
# reference from the top's own registers instead.
proc flat_top_arrival {clock} {
    set name [get_name [get_clocks $clock]]
    set own {}
    set ::flat_sinks($name) [::clock_arrival::sinks $name]
    dict for {corner pins} $::flat_sinks($name) {
        dict for {pin time} $pins {
            if {![regexp {^u_(lane[0-9]+|parser)/} [get_full_name $pin]]} {
                dict set own $pin $time
            }
        }
    }
    if {[dict size $own] == 0} {
        error "flat timing: no register of the top's own on $name"
    }
    set mean [expr {[::tcl::mathop::+ {*}[dict values $own]] / double([dict size $own])}]
    set best ""
    dict for {pin time} $own {
        if {$best eq "" || abs($time - $mean) < $gap} {
            set best $pin
            set gap [expr {abs($time - $mean)}]
        }
    }
    puts "flat timing: $name port budgets from [get_full_name $best], [dict size $own] registers of the top's own"
    return [list -clock $name -reference_pin $best]
}

set ::clock_tree_built [expr {!$development}]
set channel [open $::env(FLAT_SDC)]
set constraints [read $channel]
close $channel
set flat_sdc [file rootname $report].sdc
set channel [open $flat_sdc w]
puts $channel [string map {{[at_mean_arrival } {[flat_top_arrival }} $constraints]
close $channel
if {$development} {
    read_sdc $::env(FLAT_SDC)
} else {
    read_sdc $flat_sdc
    set_propagated_clock [all_clocks]
}

# Clock arrival from the core_clk pin, for the integration notes: each
# level's registers, and the block's boundary registers. A report only, with
# no limit of its own, since sign-off and the tap report hold these figures.
proc arrival_line {group pins} {
    set times {}
    dict for {scene arrivals} $::flat_sinks(core_clk) {
        foreach pin $pins {
            if {[dict exists $arrivals $pin]} {
                lappend times [dict get $arrivals $pin]
            }
        }
    }
    if {[llength $times] == 0} {
        error "flat timing: no core_clk arrival at the $group registers"
    }
    set mean [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [format "%-28s %6d %8.1f %8.1f %8.1f" $group [llength $times] \
        [::tcl::mathfunc::min {*}$times] $mean [::tcl::mathfunc::max {*}$times]]
}

# The walk goes by timing paths, since the router's fanout search stops at
# the partitions' boundaries in a hierarchical link
proc boundary_clock_pins {side args} {
    set clock_pins {}
    foreach path [find_timing_paths {*}$args -group_path_count 5000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path $side]]
        set cell [string range $name 0 [string last / $name]-1]
        if {[dict exists $::register_clock_pins $cell]} {
            lappend clock_pins [dict get $::register_clock_pins $cell]
        }
    }
    return [lsort -unique $clock_pins]
}

if {$mode eq "func" && !$development} {
    set level_pins {}
    dict for {scene arrivals} $::flat_sinks(core_clk) {
        foreach pin [dict keys $arrivals] {
            set name [get_full_name $pin]
            set group [expr {[regexp {^(u_lane[0-9]+|u_parser)/} $name -> instance] ? $instance : "top"}]
            dict lappend level_pins $group $pin
            dict set ::register_clock_pins [string range $name 0 [string last / $name]-1] $pin
        }
    }
    set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_last}]
    set egress_outputs [get_ports {egress_valid egress_data[*] egress_feature[*] egress_kind[*] egress_last egress_error egress_batch_last}]
    set boundary [list \
        "ingress input registers" [boundary_clock_pins endpoint -from $ingress_inputs] \
        "ingress_ready register" [boundary_clock_pins startpoint -to [get_ports ingress_ready]] \
        "egress registers" [boundary_clock_pins startpoint -to $egress_outputs]]
    set lines [list "core_clk arrival from the core_clk pin at $corner, ps, midway between early and late" \
        [format "%-28s %6s %8s %8s %8s" registers count least mean most]]
    foreach group {top u_parser u_lane0 u_lane1 u_lane2 u_lane3} {
        lappend lines [arrival_line $group [dict get $level_pins $group]]
    }
    foreach {group pins} $boundary {
        lappend lines [arrival_line $group $pins]
    }
    # ingress_valid still enables the parser's ingress clock gates
    set gate_paths [find_timing_paths -from [get_ports ingress_valid] -to [get_pins u_parser/*/ENA] \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $gate_paths] == 0} {
        puts "$label: FAIL, no path from ingress_valid to the parser's clock gates"
        exit 1
    }
    foreach path $gate_paths {
        lappend lines [format "ingress_valid to %s: setup slack %.1f ps" \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }

    set channel [open [file rootname $report]_arrival.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 -format full_clock_expanded >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

set figures [format "setup WNS %.1f ps (TNS %.1f), hold WNS %.1f ps (TNS %.1f), paths in %s" \
    $setup $setup_tns $hold $hold_tns $report]
if {$setup < 0 || $hold < 0} {
    puts "$label: FAIL, $figures"
    exit 1
}
if {$development} {
    puts "$label: DEVELOPMENT RUN, not a result: ideal clocks, no SPEF for {$unextracted}, $annotation_figures, $figures"
    exit 2
}
puts "$label: PASS, $figures"
