# ba_overflow_first, the ECO's new logic, synthesised on its own (times in ps,
# loads in fF)

# Clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The drops come from the register block's status registers, whose outputs
# are buffered across the strip to the overflow and interrupt logic, and
# reach the new logic late in the cycle. The bridge's registers and the
# response register are a column away from the new logic. These budgets
# follow the placed top of release 1.1.
set_input_delay 250 -clock core_clk [remove_from_collection [all_inputs] [get_ports {clk drops[*]}]]
set_input_delay 500 -clock core_clk [get_ports {drops[*]}]
set_output_delay 400 -clock core_clk [all_outputs]
set_case_analysis 0 [get_ports test_enable]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
