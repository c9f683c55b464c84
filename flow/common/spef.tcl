# Parasitics of a routed level for hand-off, at the one corner that CORNER names

read_db $::env(SPEF_DB)

# Cut resistance
# The technology LEF gives the cuts no resistance, so extraction takes the
# platform's via values (kohm in its RC script, ohm here), as the ECO stage does.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $channel

# Extraction
# ASAP7 has one set of rules, so every corner takes model 0. Each corner has a
# session of its own, because one session with several process corners can
# write one corner's values under another's name.
set corner $::env(CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

set nets 0
set channel [open $::env(SPEF_OUT)]
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $channel
if {$nets == 0} {
    error "spef: $::env(SPEF_OUT) holds no net"
}
puts "spef $::env(DESIGN) $corner: $nets nets from [file tail $::env(SPEF_DB)]"
