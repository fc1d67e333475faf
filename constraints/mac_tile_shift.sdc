# mac_tile, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode is defined by scan_en held high.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# write_timing_model would count the clock driver into every arc of the
# tile's views, so the session that writes them sets timing_model_views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# North inputs and south outputs
# Their registers at the top shift on the same clock, so the functional
# budgets stand.
set north_inputs [get_ports {core_rst_n step_valid step_ctx step_first step_drain step_act step_wgt step_pre
    test_sel tv_valid tv_first tv_compact tv_drain tv_ctx tv_act tv_wgt sig_sel}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 380 [get_ports drain_data]
set_output_delay {*}$outside -min 0 [get_ports drain_data]
set_output_delay {*}$outside -max 600 [get_ports sig_byte]
set_output_delay {*}$outside -min 0 [get_ports sig_byte]

# Scan ports
# The top wires them straight to its own ports, which have 3 ns each way, so
# the tile allows 4 ns outside: those 3 ns and up to 1 ns across the top.
set_input_delay {*}$outside -max 4000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
