# Power stage: taps and the supply grid

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(RESULTS)/2_floorplan.odb

# Taps
# Rows are cut at the macros' halos. The end caps are tap cells too, so a
# short row in a channel still has a tap at each end. Pieces under 6 um, as
# beside the lengths macros, are dropped and left to the router.
source $::env(FLOW_DIR)/common/macro_utils.tcl
lassign [macro_halo] halo_x halo_y
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 20 -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 6

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps; partitions bring their supply out on the M5 straps,
# the top on its M9 straps
set supply_pins [expr {$::env(LEVEL_KIND) eq "partition" ? "M5" : "M9"}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Only the straps that are to become supply pins may reach the die's edge
set strap_reach [expr {$::env(LEVEL_KIND) eq "partition" ? "-extend_to_boundary" : ""}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 {*}$strap_reach
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core's M5 straps run on over the SRAMs and strap their M4 supply stripes
if {$::env(LEVEL_KIND) eq "partition"} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_connect -grid sram -layers {M4 M5}
}

if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/power.tcl]} {
    source $::env(FLOW_DIR)/$::env(DESIGN)/power.tcl
}

pdngen
if {$::env(LEVEL_KIND) eq "partition"} {
    source $::env(FLOW_DIR)/common/pin_clearance.tcl
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_power.odb
