# Abstract of a placed partition for the top: LEF outline and pins, and a
# timing model of the corner that CORNER names. Each corner is written in a
# session of its own, as a session with several gives the fast model the slow
# clock-to-output.

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
file mkdir $::env(RESULTS)/views

# The model is timed without the SDC's input drivers, which would put the
# clock port's driving cell into every arc.
set model_sdc $::env(RESULTS)/views/model_$corner.sdc
set source [open $::env(SDC)]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/$::env(DESIGN).lef
}
write_timing_model -library_name $::env(DESIGN)_$corner $::env(RESULTS)/views/$::env(DESIGN)_$corner.lib
