# Timing model of a synthesised partition under its functional budgets

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(MODEL_TOP) $::env(MODEL_OUT)
