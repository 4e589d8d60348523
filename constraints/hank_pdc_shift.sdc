# hank_pdc, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks, both rising at the same time
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 85 -clock_path [all_clocks]

# Shift holds scan_en and test_mode high: every flop takes its scan input,
# and the reset pins reach the registers around the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder SRAM model comes in one typical corner only, so its delays get 10%
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The partition's timing views hold one arc a pin, from the late analysis, whose pin
# capacitances are the top of the Liberty ranges. Its outputs' early arrival is up to 8.3%
# below that arc at SS, 6.5% at TT and 5.9% at FF (the views stage's
# reports/view_early_late_CORNER.rpt, derates off, run R10), so early delays through a
# partition are derated by that as well as by 5%. A flow session with several corners
# loaded takes the slow view's value at each, the smallest, and the placed view
# (hank_channel_ss) takes it too. Flat timing sees the gates themselves and finds no view,
# so it sets none of these.
foreach {view early} {hank_channel_ss 0.87 hank_channel_slow 0.87 hank_channel_typical 0.88 hank_channel_fast 0.89} {
  set partition_cells [get_lib_cells -quiet $view/hank_channel]
  if {[llength $partition_cells]} {
    set_timing_derate -early -cell_delay $early $partition_cells
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Scan chains
set_input_delay {*}$core_edge -max 3000 [get_ports {scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_edge -max 3000 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]

# Functional ports, held or ignored by the tester and timed 3 ns from its edge
set held_core [get_ports {s_axis_in*_tdata* s_axis_in*_tvalid s_axis_in*_tlast m_axis_out_tready}]
set_input_delay {*}$core_edge -max 3000 $held_core
set_input_delay {*}$core_edge -min 0 $held_core
set ignored_core [get_ports {s_axis_in*_tready m_axis_out_tdata* m_axis_out_tvalid
    m_axis_out_tlast m_axis_out_tdest*}]
set_output_delay {*}$core_edge -max 3000 $ignored_core
set_output_delay {*}$core_edge -min 0 $ignored_core
set held_cfg [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata*
    s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot*
    s_axil_arvalid s_axil_rready}]
set_input_delay {*}$cfg_edge -max 3000 $held_cfg
set_input_delay {*}$cfg_edge -min 0 $held_cfg
set ignored_cfg [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$cfg_edge -max 3000 $ignored_cfg
set_output_delay {*}$cfg_edge -min 0 $ignored_cfg

# Resets
set resets [get_ports {rst_core_n rst_cfg_n}]
# test_mode takes the resets around the synchronizers, and the tester holds them for many
# shift cycles, so we cut hold and bound them like the scan pins
set_max_delay -ignore_clock_latency -from $resets 3000
set_false_path -hold -from $resets

# The reset pins also gate the handshake outputs. Driven 3 ns after the tester's edge like
# the other inputs, they have the rest of the period less the strobe's 3 ns to those pins.
set gated_outputs [get_ports {s_axis_in*_tready m_axis_out_tvalid s_axil_awready s_axil_wready
    s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_max_delay -ignore_clock_latency -from $resets -to $gated_outputs 7000
