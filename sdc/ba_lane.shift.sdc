# ba_lane, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have only a typical view, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pin straight to the registers, past the synchroniser
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Every port
# is registered next to its pin on both sides, so the budget is the top's
# share of one register-to-register hop.
# The functional ports keep their functional budgets, which the slow shift
# clock meets with room.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scatter from the hub: its skid register's clock-to-output and the top's
# wire across one lane and the centre column take 650, leaving 320 inside.
set scatter_inputs [get_ports {scatter_valid scatter_header0 scatter_header1 scatter_end scatter_error scatter_slot_valid[*] scatter_slot_feature[*] scatter_slot_index[*] scatter_data[*]}]
set_input_delay {*}$outside -max 650 $scatter_inputs
set_input_delay {*}$outside -min 0 $scatter_inputs
# Ready back to the hub: the top's wire and its skid stage's logic and setup take 650.
set_output_delay {*}$outside -max 650 [get_ports scatter_ready]
set_output_delay {*}$outside -min 0 [get_ports scatter_ready]

# Drain to the egress merge: the top's wire and the merge skid's logic and setup take 650.
set drain_outputs [get_ports {drain_valid drain_data[*] drain_feature[*] drain_kind[*] drain_last drain_error drain_batch_last}]
set_output_delay {*}$outside -max 650 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs
# Ready from the merge: its skid register and the top's wire take 650.
set_input_delay {*}$outside -max 650 [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]

# Configuration from the register block, which sits beside lane 0 at the west end: 650, as the scatter.
set cfg_inputs [get_ports {cfg_valid cfg_feature[*] cfg_base[*] cfg_limit[*] cfg_weighted}]
set_input_delay {*}$outside -max 650 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
# Overflow pulses to the register block: 650, as the drain.
set_output_delay {*}$outside -max 650 [get_ports {status_overflow[*]}]
set_output_delay {*}$outside -min 0 [get_ports {status_overflow[*]}]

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
