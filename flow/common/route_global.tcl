# Global routing stage: legal placement, global routes, congestion report,
# on the database that GROUTE_SOURCE names

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/$::env(GROUTE_SOURCE).odb
source $::env(FLOW_DIR)/common/timing.tcl

detailed_placement
check_placement

# Routing capacity by layer
source $::env(FLOW_DIR)/common/route_settings.tcl

# The route is kept with its overflow, so that the congestion report and the
# database can be read. The router writes the report only when some gcell is
# over capacity, so an old one goes first.
set congestion_report $::env(RESULTS)/4_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Timing on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $::env(RESULTS)/4_groute_timing.rpt

write_def $::env(RESULTS)/4_groute.def
write_db $::env(RESULTS)/4_groute_unchecked.odb

# Overflow count from the report, one marker for each gcell over capacity.
# The stage's pass rule is judged in route_tracks.tcl, in a session of its
# own, because the router keeps its capacities for the whole session.
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    while {[gets $channel line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
            incr overflow [expr {$usage - $capacity}]
        }
    }
    close $channel
}
puts "overflow in the congestion report: $overflow"
