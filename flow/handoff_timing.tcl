# Worst slacks of a routed level at one corner under one SDC, the project's
# or a hand-off one

set corner $::env(CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The caller fails on any warning between the two markers
set ::clock_tree_built 1
puts "TIMING reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
puts "TIMING read done"
set_propagated_clock [all_clocks]

# Port paths apart, since a reference pin earns output paths a common clock
# path credit that a plain delay does not
proc worst_slack_of {label side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "handoff timing: no $label path"
    }
    return $worst
}

set inputs [all_inputs -no_clocks]
set figures [list setup [worst_slack -max] hold [worst_slack -min] \
    input_setup [worst_slack_of "input setup" max -from $inputs] input_hold [worst_slack_of "input hold" min -from $inputs] \
    output_setup [worst_slack_of "output setup" max -to [all_outputs]] output_hold [worst_slack_of "output hold" min -to [all_outputs]]]
# Worst slack of every path group on each side
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        lappend figures "group:[string map {{ } _} [$path_end path_group_name]]:$side" [get_property $path_end slack]
    }
}

set line "TIMING RESULT"
foreach {name value} $figures {
    append line [format " %s %.3f" $name $value]
}
puts $line
