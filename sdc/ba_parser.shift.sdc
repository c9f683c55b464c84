# ba_parser, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pin straight to the registers, past the synchroniser
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Every port
# is registered next to its pin, so the budget is the outside share of one
# register-to-register hop.
# The functional ports keep their functional budgets, which the slow shift
# clock meets with room.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress: the block's 450 outside the top and 50 of top wire from the north
# pins down to the parser, leaving 470 inside.
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_last}]
set_input_delay {*}$outside -max 500 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
# Ready to the host: 50 of top wire up to the pins and the block's 450 outside.
set_output_delay {*}$outside -max 500 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# Tags to the hub: the top's wire across the centre column and the scatter
# logic and setup of its four skid stages take 650, leaving 320 inside.
set tag_outputs [get_ports {tag_valid tag_header0 tag_header1 tag_end tag_error tag_slot_valid[*] tag_slot_feature[*] tag_slot_index[*] tag_data[*]}]
set_output_delay {*}$outside -max 650 $tag_outputs
set_output_delay {*}$outside -min 0 $tag_outputs
# Ready from the hub: the AND of the four skid stages' ready registers and the top's wire take 650.
set_input_delay {*}$outside -max 650 [get_ports tag_ready]
set_input_delay {*}$outside -min 0 [get_ports tag_ready]

# Scan chains
# Between partitions a chain runs pin to pin through the top's wires, so one
# partition's outside is the other's inside. At 6,000 ps each way, two
# insides of 3,970 ps and 2,000 ps of top wire fit the 10 ns shift period.
set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# A zero input delay gives the reset a launch edge, and the bound below
# replaces the timing that edge would set. The edge is the clock's source edge,
# not the mean arrival at the registers, because the bound ignores clock
# latency and would otherwise lose the whole tree delay to it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# Test mode passes the reset pin straight to the registers it clears. The
# tester holds it still while shifting, so no clock edge times it, and its
# paths are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset input has no hold requirement, as it stays still during shift.
set_false_path -hold -from [get_ports core_rst_n]
