# Routing stage: global routes, repair on their wires at both corners, and
# detailed routing

source $::env(FLOW_DIR)/common/libraries.tcl
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/views.tcl
}
read_db $::env(RESULTS)/4_cts.odb
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/tree_timing.tcl

# Global routes
# Where ROUTE_ALLOW_CONGESTION is set (the lane), the global route may end
# over the capacity that the layer adjustments leave. Its overflow is then
# reported, and the stage passes only on a detailed route with no violation,
# since only the detailed router sees the real tracks at the macros' pins.
# The global routing stage holds the placed design to the real tracks.
source $::env(FLOW_DIR)/common/route_settings.tcl
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)}]
set congestion [expr {$allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $::env(RESULTS)/5_groute_congestion.rpt {*}$congestion
estimate_parasitics -global_routing
report_clock_tree "global route"
report_corner_slack "global route, before repair"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_R}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_groute_congestion.rpt {*}$congestion
global_connect
estimate_parasitics -global_routing
report_corner_slack "global route"

# Detailed routes
set violation_report $::env(RESULTS)/5_route_drc.rpt
detailed_route -output_drc $violation_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $violation_report]} {
    set channel [open $violation_report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
puts "router violations: $violations"
if {$allow_congestion && $violations > 0} {
    write_db $::env(RESULTS)/5_route_violations.odb
    error "the global route was let through with overflow, and the detailed route ends with $violations violations"
}

# The database is written ahead of extraction, which drops the router's
# patches
write_db $::env(RESULTS)/5_route.odb

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_tree "route"
report_corner_slack "route"
report_design_area
puts "hold cells: [llength [get_cells -quiet -filter {ref_name =~ HB*}]]"
set report $::env(RESULTS)/5_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
