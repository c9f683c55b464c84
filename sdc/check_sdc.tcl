# Constraint check of one mode on a netlist

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# The caller fails on any warning between these two markers, since that is
# how a constraint that names nothing shows
puts "CHECK reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK read done"

with_output_to_variable findings {check_setup -verbose}
set report [open $::env(CHECK_REPORT) w]
puts $report $findings
close $report
report_checks -path_delay max -group_path_count 5 -format end > $::env(CHECK_REPORT).paths

# Before the chains are stitched, scan outputs of the top come from the
# partitions' tied-off pins and have no path yet. Only those are let pass.
set left {}
set passed {}
foreach line [split $findings "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {$::env(CHECK_UNSTITCHED) && [regexp {^\s+scan_out\[\d+\]$} $line]} {
        lappend passed [string trim $line]
        continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    lappend left $line
}
if {[llength $passed]} {
    puts "CHECK not judged before stitching: [join $passed { }]"
}
if {[llength $left]} {
    puts [join $left "\n"]
    puts "CHECK FAIL: check_setup reports the items above"
    exit 1
}
puts "CHECK PASS"
