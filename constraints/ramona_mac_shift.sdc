# ramona_mac, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Clock domain crossings
# The tester runs both clocks at 10 ns, but no chain mixes the domains and
# the functional crossings stay asynchronous. They keep the bound of the
# functional mode and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 938
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 938
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so the macros get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# The tile's views give each arc the late path's delay without derates, since
# write_timing_model takes none, and the early path through the same cells is
# faster. In full-11, hold through each of the 2,128 tile outputs read 20 ps
# (FF), 27 ps (TT) and 37 ps (SS) better on the views than in flat timing at
# most, 8.3 to 9.5% of the arc. So the tiles' arcs get 0.83 early, in place
# of 0.95. Flat timing reads no tile view, and nothing is derated here then.
set tile_views [get_lib_cells -quiet */mac_tile]
if {[llength $tile_views]} {
    set_timing_derate -early 0.83 -cell_delay $tile_views
}

# Shift mode is defined by scan_en held high.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
# Port budgets count from the mean arrival of the top's own registers, as
# in the top's sessions, where the tiles and SRAMs are views that the mean
# leaves out. A flat session, which reads no tile view, has the tiles'
# 28,120 registers and the SRAMs among its registers, and their mean lay
# 19.6 ps before the top's at SS in full-12 (535.0 against 554.7 ps), so
# flat timing counted every input budget from a register that much earlier
# and read input hold 19 ps worse than the top's sign-off does
# (desc_data[35] -4.6 ps at SS; +14.5 ps counted from the top's mean). There
# the reference is picked as the tool picks it, among the top's registers.
proc top_register_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set top {}
    set times {}
    dict for {pin corners} $pins {
        if {[string match u_tile* [get_full_name $pin]]} continue
        if {[string match fakeram_* [get_property [$pin instance] ref_name]]} continue
        dict set top $pin $corners
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    if {![dict size $top]} { return [at_mean_arrival $clock] }
    set top_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $top {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "top_register_reference: no top register of $name is clocked upright" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}
if {[llength $tile_views]} {
    set core [at_mean_arrival core_clk]
} else {
    set core [top_register_reference core_clk]
}
set fabric [at_mean_arrival fabric_clk]

# Core ports
# Every port gets the tester's 3 ns each way.
set core_inputs [get_ports {in_valid in_data desc_valid desc_data core_rst_n out_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {in_ready desc_ready out_valid out_data safety_fault
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
    scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready fabric_rst_n
    scan_in[19]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp scan_out[19]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
