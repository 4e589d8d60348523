# hank_channel timing for the flow, with scan_en free

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.89 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_max_transition 85 -clock_path [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models come in one typical corner only, so their delays get 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
# Timing views are written without drivers, because write_timing_model would add the
# clock port's driver (about 25 ps) to every arc of the view
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every port is registered at its pin, so the top side gets 70% of the period
set core_edge [at_mean_arrival clk_core]
set top_side 622

# Reset, registered at the pin like any other input
set_input_delay {*}$core_edge -max $top_side [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]

# Bin input
set bin_in [get_ports {in_valid in_data* in_radius* in_last}]
set_input_delay {*}$core_edge -max $top_side $bin_in
set_input_delay {*}$core_edge -min 0 $bin_in
set_output_delay {*}$core_edge -max $top_side [get_ports in_credit]
set_output_delay {*}$core_edge -min 0 [get_ports in_credit]

# Combined output
set bin_out [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core_edge -max $top_side $bin_out
set_output_delay {*}$core_edge -min 0 $bin_out
set_input_delay {*}$core_edge -max $top_side [get_ports out_hold]
set_input_delay {*}$core_edge -min 0 [get_ports out_hold]

# Phase statistic
set statistic [get_ports {stat_valid stat_drop stat_rho_re* stat_rho_im*}]
set_output_delay {*}$core_edge -max $top_side $statistic
set_output_delay {*}$core_edge -min 0 $statistic

# Chirp parameters
set parameters [get_ports {par_weight_x* par_weight_y* par_step_shift* par_smooth_shift*}]
set_input_delay {*}$core_edge -max $top_side $parameters
set_input_delay {*}$core_edge -min 0 $parameters

# Control and status
set control [get_ports {ctl_enable ctl_flush ctl_abort}]
set_input_delay {*}$core_edge -max $top_side $control
set_input_delay {*}$core_edge -min 0 $control
set status [get_ports {sts_state* sts_idle sts_length_error}]
set_output_delay {*}$core_edge -max $top_side $status
set_output_delay {*}$core_edge -min 0 $status

# Scan, wired port to port at the top
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $top_side $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
# Outside shift, scan_out only shows the chain tails, which end wherever their columns
# do. A nominal 100 ps keeps the path timed without pulling the tails to the pins.
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]
