# Setup slack from ingress_valid to the parser's clock gates, with the
# parser's sign-off parasitics at SS: a report with no limit of its own

set netlist $::env(GATES_NETLIST)
set spef $::env(GATES_SPEF)
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        puts "ingress gates: FAIL, cannot run, no $file"
        exit 1
    }
}
set ::env(CORNER) SS
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $netlist
link_design ba_parser
read_spef $spef
set ::clock_tree_built 1
read_sdc sdc/ba_parser.func.sdc
set_propagated_clock [all_clocks]

set gates [get_pins -hierarchical */ENA]
set paths [find_timing_paths -from [get_ports ingress_valid] -to $gates -group_path_count 100 -endpoint_path_count 1]
if {[llength $gates] == 0 || [llength $paths] == 0} {
    puts "ingress gates: FAIL, no path from ingress_valid to a clock gate"
    exit 1
}
foreach path $paths {
    puts [format "ingress gates: %s slack %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
