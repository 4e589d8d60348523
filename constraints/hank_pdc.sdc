# hank_pdc timing for the flow, with scan_en and test_mode free

source /opt/signoff/sdc.tcl

# clk_core and clk_cfg come from one source, rising edges aligned, and are timed together
create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_cfg -period 1777.78 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 85 -clock_path [all_clocks]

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

# Spectra in, west
set spectra_in [get_ports {s_axis_in*_tdata* s_axis_in*_tvalid s_axis_in*_tlast}]
set_input_delay {*}$core_edge -max 580 $spectra_in
set_input_delay {*}$core_edge -min 0 $spectra_in
set_output_delay {*}$core_edge -max 580 [get_ports s_axis_in*_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_in*_tready]

# Combined out, east
set combined_out [get_ports {m_axis_out_tdata* m_axis_out_tvalid m_axis_out_tlast m_axis_out_tdest*}]
set_output_delay {*}$core_edge -max 400 $combined_out
set_output_delay {*}$core_edge -min 0 $combined_out
set_input_delay {*}$core_edge -max 400 [get_ports m_axis_out_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_out_tready]

# AXI4-Lite, north, on clk_cfg
set axil_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata*
    s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot*
    s_axil_arvalid s_axil_rready}]
set_input_delay {*}$cfg_edge -max 890 $axil_in
set_input_delay {*}$cfg_edge -min 0 $axil_in
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$cfg_edge -max 890 $axil_out
set_output_delay {*}$cfg_edge -min 0 $axil_out

# Resets
set resets [get_ports {rst_core_n rst_cfg_n}]
# Both resets are asynchronous and reach the synchronizers' clear pins, so we cut hold and
# bound the path from the pin to one clk_core period, clock latency left out
set_max_delay -ignore_clock_latency -from $resets 888.89
set_false_path -hold -from $resets

# The reset pins also gate their domain's handshake outputs, and a reset that falls at an
# edge of its clock must take them low in time for the next edge, so each is bounded by its
# clock's period. The output delay comes off these bounds.
set core_handshakes [get_ports {s_axis_in*_tready m_axis_out_tvalid}]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to $core_handshakes 888.89
set cfg_handshakes [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_handshakes 1777.78

# Scan and test enables are static outside shift, so the whole period is left to their trees
set test_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 0 $test_enables
set_input_delay {*}$core_edge -min 0 $test_enables

# Outside shift, scan_in only feeds the chain heads, whose value is ignored while scan_en
# is 0, and the pins run up to 600 um to a partition. A nominal 100 ps keeps the path timed.
set_input_delay {*}$core_edge -max 100 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]

# Outside shift, scan_out only shows the chain tails, which end wherever their columns
# do. A nominal 100 ps keeps the path timed without pulling the tails to the pins.
set_output_delay {*}$core_edge -max 100 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
