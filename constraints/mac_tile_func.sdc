# mac_tile, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift is timed in its own mode, so scan_en is held low here. The flow sets
# scan_en_free before reading this file and leaves scan_en free and without
# an input delay. Repair then sees the paths into SI that only shift mode
# uses, and no functional budget is put on a pin that never toggles there.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# North inputs
# The top's distribution register in the north band drives these pins across
# the band, so the top keeps 600 ps (its clock-to-output and up to about 215 um
# of buffered wire) and the tile keeps 308 ps from the pin to its input register.
set north_inputs [get_ports {core_rst_n step_valid step_ctx step_first step_drain step_act step_wgt step_pre
    test_sel tv_valid tv_first tv_compact tv_drain tv_ctx tv_act tv_wgt sig_sel}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# Drain outputs
# The drain register sits in its lane up to 160 um from the south edge, so the
# tile keeps 528 ps and the top's chain register below the tile gets 380 ps for
# the band wire, its load mux and setup.
set_output_delay {*}$outside -max 380 [get_ports drain_data]
set_output_delay {*}$outside -min 0 [get_ports drain_data]

# Signature output
# The top selects one tile's sig_byte and carries it to the test sequencer in
# the west zone, so it gets 600 ps and the tile keeps 308 ps from a register
# beside the pins.
set_output_delay {*}$outside -max 600 [get_ports sig_byte]
set_output_delay {*}$outside -min 0 [get_ports sig_byte]

# Scan ports
set_input_delay {*}$outside -max 600 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 380 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
