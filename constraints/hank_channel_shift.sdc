# hank_channel, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_max_transition 85 -clock_path [get_clocks clk_core]

# Shift holds scan_en high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 3000 [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]

# Other ports, held or ignored by the tester and timed 3 ns from its edge
set held [get_ports {rst_core_n in_valid in_data* in_radius* in_last out_hold
    par_weight_x* par_weight_y* par_step_shift* par_smooth_shift*
    ctl_enable ctl_flush ctl_abort}]
set_input_delay {*}$core_edge -max 3000 $held
set_input_delay {*}$core_edge -min 0 $held
set ignored [get_ports {in_credit out_valid out_data* out_last stat_valid stat_drop
    stat_rho_re* stat_rho_im* sts_state* sts_idle sts_length_error}]
set_output_delay {*}$core_edge -max 3000 $ignored
set_output_delay {*}$core_edge -min 0 $ignored
