# ECO stage on the routed database: slew and hold repair on the extracted
# wires, then incremental routing of only the nets that it touched

source $::env(FLOW_DIR)/common/libraries.tcl
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/views.tcl
}
read_db $::env(RESULTS)/5_route.odb
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/tree_timing.tcl

set block [ord::get_db_block]
set slew_margin $::env(ECO_SLEW_MARGIN)

# Masters before the repair, so that new and resized cells can be found
set master_of {}
foreach inst [$block getInsts] {
    dict set master_of [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# The route stage repaired slew on global-route estimates, which the
# extracted wires exceed on a few long nets, so repair runs again on the
# extracted values with a margin under the limit.
# The technology LEF gives the cuts no resistance, so extraction takes the
# platform's via values (kohm in its RC script, ohm here)
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_slack "eco, before repair"
global_route -start_incremental -allow_congestion

# Constant nets
# The flow's timer gives a net that case analysis holds constant no slew of
# its own, while sign-off times its edges as on any other net. The trees
# behind the level's ECO_CONSTANT_PORTS (scan enable, test mode) are
# therefore repaired with their case analysis lifted, and the constraints are
# read again after.
set constant_ports [expr {[info exists ::env(ECO_CONSTANT_PORTS)] ? $::env(ECO_CONSTANT_PORTS) : ""}]
if {$constant_ports ne ""} {
    unset_case_analysis [get_ports $constant_ports]
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {$constant_ports ne ""} {
    source $::env(FLOW_DIR)/common/tree_timing.tcl
}

# Hold on the extracted wires
# The detailed route can take a few ps from hold paths that the route
# stage repaired on global-route estimates (a scan input of the parser
# fell from +11.2 to +0.9 ps at SS), so hold is repaired again here.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_R}
detailed_placement
check_placement

# Nets of new and resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets of new or resized cells routed again"
global_route -end_incremental -allow_congestion
global_connect

# Detailed routes
proc router_violations {report} {
    set count 0
    set nets {}
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
        }
        close $channel
    }
    return [list $count $nets]
}
set violation_report $::env(RESULTS)/5_eco_drc.rpt
detailed_route -output_drc $violation_report -droute_end_iter 64 -verbose 1
lassign [router_violations $violation_report] violations nets

# Violations left on untouched nets
# The incremental global route reroutes nets around new overflow that the
# repair did not touch, and the router can leave a short between two of them
# (two such nets on one M5 track at bank 3's pin edge in the 5:1 lane), which
# a further call only moves about. The nets of every violation met so far
# lose their wires and are routed again, so that each round has more room.
set stuck {}
for {set round 1} {$violations > 0 && $round <= 4} {incr round} {
    set stuck [lsort -unique [concat $stuck $nets]]
    puts "eco: $violations router violations, [llength $stuck] nets routed again (round $round)"
    global_route -start_incremental -allow_congestion
    foreach name $stuck {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $violation_report -droute_end_iter 64 -verbose 1
    lassign [router_violations $violation_report] violations nets
}
puts "eco router violations: $violations"
if {$violations > 0} {
    write_db $::env(RESULTS)/5_eco_violations.odb
    error "the ECO's detailed route ends with $violations violations"
}
write_db $::env(RESULTS)/5_eco.odb

# Timing on the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_slack "eco"
report_check_types -max_slew -max_capacitance -violators
if {$constant_ports ne ""} {
    unset_case_analysis [get_ports $constant_ports]
    puts "eco: slew and capacitance with case analysis lifted on $constant_ports"
    report_check_types -max_slew -max_capacitance -violators
}
