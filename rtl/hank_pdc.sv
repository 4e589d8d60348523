// Hank-PDC top level: four channel partitions and the logic they share
module hank_pdc (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [63:0] s_axis_in0_tdata,
  input  logic        s_axis_in0_tvalid,
  input  logic        s_axis_in0_tlast,
  output logic        s_axis_in0_tready,
  input  logic [63:0] s_axis_in1_tdata,
  input  logic        s_axis_in1_tvalid,
  input  logic        s_axis_in1_tlast,
  output logic        s_axis_in1_tready,
  input  logic [63:0] s_axis_in2_tdata,
  input  logic        s_axis_in2_tvalid,
  input  logic        s_axis_in2_tlast,
  output logic        s_axis_in2_tready,
  input  logic [63:0] s_axis_in3_tdata,
  input  logic        s_axis_in3_tvalid,
  input  logic        s_axis_in3_tlast,
  output logic        s_axis_in3_tready,

  output logic [63:0] m_axis_out_tdata,
  output logic        m_axis_out_tvalid,
  output logic        m_axis_out_tlast,
  output logic [1:0]  m_axis_out_tdest,
  input  logic        m_axis_out_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0] scan_out
);

  localparam logic [2:0] STATE_INIT  = 3'd1;
  localparam logic [2:0] STATE_RUN   = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic register_awready;
  logic register_wready;
  logic register_bvalid;
  logic register_arready;
  logic register_rvalid;
  logic egress_tvalid;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .reset_n_in  (rst_cfg_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  // The reset pins gate the handshake outputs at once, because the registers
  // behind them take the synchronized reset only at the next edge. Taken
  // after a synchronizer, the clear delay would not fit the links' port
  // budget.
  assign s_axil_awready    = register_awready & rst_cfg_n;
  assign s_axil_wready     = register_wready & rst_cfg_n;
  assign s_axil_bvalid     = register_bvalid & rst_cfg_n;
  assign s_axil_arready    = register_arready & rst_cfg_n;
  assign s_axil_rvalid     = register_rvalid & rst_cfg_n;
  assign m_axis_out_tvalid = egress_tvalid & rst_core_n;

  // registers on clk_cfg
  logic [3:0]  control_enable;
  logic [3:0]  step_shift;
  logic [3:0]  smooth_shift;
  logic [8:0]  noise_first;
  logic [8:0]  noise_last;
  logic [23:0] flush_timeout;
  logic [3:0]  flush_toggle;
  logic [3:0]  abort_toggle;
  logic [3:0]  length_error_set;
  logic        read_request;
  logic [9:0]  read_address;
  logic [31:0] core_read_data;

  axil_registers u_registers (
    .clk              (clk_cfg),
    .reset_n          (cfg_reset_n),
    .core_reset_n     (core_reset_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (register_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (register_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (register_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (register_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (register_rvalid),
    .s_axil_rready    (s_axil_rready),
    .control_enable   (control_enable),
    .step_shift       (step_shift),
    .smooth_shift     (smooth_shift),
    .noise_first      (noise_first),
    .noise_last       (noise_last),
    .flush_timeout    (flush_timeout),
    .flush_toggle     (flush_toggle),
    .abort_toggle     (abort_toggle),
    .length_error_set (length_error_set),
    .read_request     (read_request),
    .read_address     (read_address),
    .core_read_data   (core_read_data)
  );

  // settings and commands into clk_core
  logic [3:0]  core_enable;
  logic [3:0]  core_step_shift;
  logic [3:0]  core_smooth_shift;
  logic [8:0]  core_noise_first;
  logic [8:0]  core_noise_last;
  logic [23:0] core_flush_timeout;
  logic [3:0]  command_flush;
  logic [3:0]  command_abort;

  config_transfer u_config_transfer (
    .clk                (clk_core),
    .core_reset_n       (core_reset_n),
    .cfg_reset_n        (cfg_reset_n),
    .control_enable     (control_enable),
    .step_shift         (step_shift),
    .smooth_shift       (smooth_shift),
    .noise_first        (noise_first),
    .noise_last         (noise_last),
    .flush_timeout      (flush_timeout),
    .flush_toggle       (flush_toggle),
    .abort_toggle       (abort_toggle),
    .core_enable        (core_enable),
    .core_step_shift    (core_step_shift),
    .core_smooth_shift  (core_smooth_shift),
    .core_noise_first   (core_noise_first),
    .core_noise_last    (core_noise_last),
    .core_flush_timeout (core_flush_timeout),
    .command_flush      (command_flush),
    .command_abort      (command_abort)
  );

  // channel power
  logic [3:0]      channel_enable;
  logic [3:0]      channel_clk;
  logic [3:0]      chirp_started;
  logic [3:0]      in_valid;
  logic [3:0]      in_last;
  logic [3:0][2:0] state;
  logic [3:0]      idle;
  logic [3:0]      length_error;

  power_control u_power_control (
    .clk            (clk_core),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .core_enable    (core_enable),
    .chirp_started  (chirp_started),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .idle           (idle),
    .channel_enable (channel_enable),
    .channel_clk    (channel_clk)
  );

  // register reads from clk_core
  logic [2:0]       channel_read_offset;
  logic [3:0][31:0] channel_read_data;

  register_readout u_register_readout (
    .clk                 (clk_core),
    .core_reset_n        (core_reset_n),
    .read_request        (read_request),
    .read_address        (read_address),
    .core_read_data      (core_read_data),
    .channel_read_offset (channel_read_offset),
    .channel_read_data   (channel_read_data),
    .state               (state),
    .idle                (idle),
    .length_error        (length_error),
    .length_error_set    (length_error_set)
  );

  // input links
  logic [3:0][63:0] link_tdata;
  logic [3:0]       link_tvalid;
  logic [3:0]       link_tlast;
  logic [3:0]       link_tready;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_last;
  logic [3:0]       head_pop;

  assign link_tdata  = {s_axis_in3_tdata, s_axis_in2_tdata, s_axis_in1_tdata, s_axis_in0_tdata};
  assign link_tvalid = {s_axis_in3_tvalid, s_axis_in2_tvalid, s_axis_in1_tvalid, s_axis_in0_tvalid};
  assign link_tlast  = {s_axis_in3_tlast, s_axis_in2_tlast, s_axis_in1_tlast, s_axis_in0_tlast};

  assign s_axis_in0_tready = link_tready[0] & rst_core_n;
  assign s_axis_in1_tready = link_tready[1] & rst_core_n;
  assign s_axis_in2_tready = link_tready[2] & rst_core_n;
  assign s_axis_in3_tready = link_tready[3] & rst_core_n;

  for (genvar c = 0; c < 4; c++) begin : g_link
    stream_ingress u_ingress (
      .clk           (clk_core),
      .reset_n       (core_reset_n),
      .s_tdata       (link_tdata[c]),
      .s_tvalid      (link_tvalid[c]),
      .s_tlast       (link_tlast[c]),
      .s_tready      (link_tready[c]),
      .open          (core_enable[c] & channel_enable[c] & (state[c] == STATE_RUN)),
      .running       ((state[c] == STATE_RUN) | (state[c] == STATE_DRAIN)),
      .head_valid    (head_valid[c]),
      .head_data     (head_data[c]),
      .head_last     (head_last[c]),
      .head_pop      (head_pop[c]),
      .chirp_started (chirp_started[c])
    );
  end

  // distribution along the row
  logic [3:0]       bin_valid;
  logic [3:0][63:0] bin_data;
  logic [3:0]       bin_last;
  logic [3:0]       in_credit;
  logic [3:0]       out_valid;
  logic [3:0][31:0] out_data;
  logic [3:0]       out_last;
  logic [3:0]       out_hold;
  logic [3:0]       spectrum_valid;
  logic [3:0][31:0] spectrum_data;
  logic [3:0]       spectrum_last;
  logic [3:0]       spectrum_hold;
  logic [3:0]       ctl_enable;
  logic [3:0]       ctl_flush;
  logic [3:0]       ctl_abort;
  logic [3:0][2:0]  sts_state;
  logic [3:0]       sts_idle;
  logic [3:0]       sts_length_error;

  stream_distribution u_distribution (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .bin_last         (bin_last),
    .in_credit        (in_credit),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_hold         (out_hold),
    .spectrum_valid   (spectrum_valid),
    .spectrum_data    (spectrum_data),
    .spectrum_last    (spectrum_last),
    .spectrum_hold    (spectrum_hold),
    .channel_enable   (channel_enable),
    .command_flush    (command_flush),
    .command_abort    (command_abort),
    .flush_timeout    (core_flush_timeout),
    .ctl_enable       (ctl_enable),
    .ctl_flush        (ctl_flush),
    .ctl_abort        (ctl_abort),
    .sts_state        (sts_state),
    .sts_idle         (sts_idle),
    .sts_length_error (sts_length_error),
    .state            (state),
    .idle             (idle),
    .length_error     (length_error)
  );

  // statistics over each partition
  logic [3:0][63:0] in_data;
  logic [3:0][15:0] in_radius;
  logic [3:0]       stat_valid;
  logic [3:0]       stat_drop;
  logic [3:0][31:0] stat_rho_re;
  logic [3:0][31:0] stat_rho_im;
  logic [3:0][15:0] par_weight_x;
  logic [3:0][15:0] par_weight_y;
  logic [3:0][3:0]  par_step_shift;
  logic [3:0][3:0]  par_smooth_shift;
  logic [3:0]       divide_request;
  logic [3:0]       divide_grant;
  logic [3:0][40:0] held_sum_x;
  logic [3:0][40:0] held_sum_y;
  logic [3:0][9:0]  held_length;
  logic [3:0]       result_valid;
  logic [31:0]      result_noise_x;
  logic [31:0]      result_noise_y;
  logic [15:0]      result_weight_x;
  logic [15:0]      result_weight_y;

  for (genvar c = 0; c < 4; c++) begin : g_statistics
    chirp_statistics u_statistics (
      .clk              (clk_core),
      .reset_n          (core_reset_n),
      .channel_on       (channel_enable[c]),
      .restart          (state[c] == STATE_INIT),
      .bin_valid        (bin_valid[c]),
      .bin_data         (bin_data[c]),
      .bin_last         (bin_last[c]),
      .noise_first      (core_noise_first),
      .noise_last       (core_noise_last),
      .step_shift       (core_step_shift),
      .smooth_shift     (core_smooth_shift),
      .in_valid         (in_valid[c]),
      .in_data          (in_data[c]),
      .in_radius        (in_radius[c]),
      .in_last          (in_last[c]),
      .stat_valid       (stat_valid[c]),
      .stat_drop        (stat_drop[c]),
      .stat_rho_re      (stat_rho_re[c]),
      .stat_rho_im      (stat_rho_im[c]),
      .par_weight_x     (par_weight_x[c]),
      .par_weight_y     (par_weight_y[c]),
      .par_step_shift   (par_step_shift[c]),
      .par_smooth_shift (par_smooth_shift[c]),
      .divide_request   (divide_request[c]),
      .divide_grant     (divide_grant[c]),
      .held_sum_x       (held_sum_x[c]),
      .held_sum_y       (held_sum_y[c]),
      .held_length      (held_length[c]),
      .result_valid     (result_valid[c]),
      .result_noise_x   (result_noise_x),
      .result_noise_y   (result_noise_y),
      .result_weight_x  (result_weight_x),
      .result_weight_y  (result_weight_y),
      .read_offset      (channel_read_offset),
      .read_data        (channel_read_data[c])
    );
  end

  stat_divider u_divider (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .request         (divide_request),
    .grant           (divide_grant),
    .sum_x           (held_sum_x),
    .sum_y           (held_sum_y),
    .length          (held_length),
    .result_valid    (result_valid),
    .result_noise_x  (result_noise_x),
    .result_noise_y  (result_noise_y),
    .result_weight_x (result_weight_x),
    .result_weight_y (result_weight_y)
  );

  // channel partitions
  hank_channel u_channel0 (
    .clk_core         (channel_clk[0]),
    .rst_core_n       (core_reset_n),
    .in_valid         (in_valid[0]),
    .in_data          (in_data[0]),
    .in_radius        (in_radius[0]),
    .in_last          (in_last[0]),
    .in_credit        (in_credit[0]),
    .out_valid        (out_valid[0]),
    .out_data         (out_data[0]),
    .out_last         (out_last[0]),
    .out_hold         (out_hold[0]),
    .stat_valid       (stat_valid[0]),
    .stat_drop        (stat_drop[0]),
    .stat_rho_re      (stat_rho_re[0]),
    .stat_rho_im      (stat_rho_im[0]),
    .par_weight_x     (par_weight_x[0]),
    .par_weight_y     (par_weight_y[0]),
    .par_step_shift   (par_step_shift[0]),
    .par_smooth_shift (par_smooth_shift[0]),
    .ctl_enable       (ctl_enable[0]),
    .ctl_flush        (ctl_flush[0]),
    .ctl_abort        (ctl_abort[0]),
    .sts_state        (sts_state[0]),
    .sts_idle         (sts_idle[0]),
    .sts_length_error (sts_length_error[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[12:8]),
    .scan_out         (scan_out[12:8])
  );

  hank_channel u_channel1 (
    .clk_core         (channel_clk[1]),
    .rst_core_n       (core_reset_n),
    .in_valid         (in_valid[1]),
    .in_data          (in_data[1]),
    .in_radius        (in_radius[1]),
    .in_last          (in_last[1]),
    .in_credit        (in_credit[1]),
    .out_valid        (out_valid[1]),
    .out_data         (out_data[1]),
    .out_last         (out_last[1]),
    .out_hold         (out_hold[1]),
    .stat_valid       (stat_valid[1]),
    .stat_drop        (stat_drop[1]),
    .stat_rho_re      (stat_rho_re[1]),
    .stat_rho_im      (stat_rho_im[1]),
    .par_weight_x     (par_weight_x[1]),
    .par_weight_y     (par_weight_y[1]),
    .par_step_shift   (par_step_shift[1]),
    .par_smooth_shift (par_smooth_shift[1]),
    .ctl_enable       (ctl_enable[1]),
    .ctl_flush        (ctl_flush[1]),
    .ctl_abort        (ctl_abort[1]),
    .sts_state        (sts_state[1]),
    .sts_idle         (sts_idle[1]),
    .sts_length_error (sts_length_error[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:13]),
    .scan_out         (scan_out[17:13])
  );

  hank_channel u_channel2 (
    .clk_core         (channel_clk[2]),
    .rst_core_n       (core_reset_n),
    .in_valid         (in_valid[2]),
    .in_data          (in_data[2]),
    .in_radius        (in_radius[2]),
    .in_last          (in_last[2]),
    .in_credit        (in_credit[2]),
    .out_valid        (out_valid[2]),
    .out_data         (out_data[2]),
    .out_last         (out_last[2]),
    .out_hold         (out_hold[2]),
    .stat_valid       (stat_valid[2]),
    .stat_drop        (stat_drop[2]),
    .stat_rho_re      (stat_rho_re[2]),
    .stat_rho_im      (stat_rho_im[2]),
    .par_weight_x     (par_weight_x[2]),
    .par_weight_y     (par_weight_y[2]),
    .par_step_shift   (par_step_shift[2]),
    .par_smooth_shift (par_smooth_shift[2]),
    .ctl_enable       (ctl_enable[2]),
    .ctl_flush        (ctl_flush[2]),
    .ctl_abort        (ctl_abort[2]),
    .sts_state        (sts_state[2]),
    .sts_idle         (sts_idle[2]),
    .sts_length_error (sts_length_error[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[22:18]),
    .scan_out         (scan_out[22:18])
  );

  hank_channel u_channel3 (
    .clk_core         (channel_clk[3]),
    .rst_core_n       (core_reset_n),
    .in_valid         (in_valid[3]),
    .in_data          (in_data[3]),
    .in_radius        (in_radius[3]),
    .in_last          (in_last[3]),
    .in_credit        (in_credit[3]),
    .out_valid        (out_valid[3]),
    .out_data         (out_data[3]),
    .out_last         (out_last[3]),
    .out_hold         (out_hold[3]),
    .stat_valid       (stat_valid[3]),
    .stat_drop        (stat_drop[3]),
    .stat_rho_re      (stat_rho_re[3]),
    .stat_rho_im      (stat_rho_im[3]),
    .par_weight_x     (par_weight_x[3]),
    .par_weight_y     (par_weight_y[3]),
    .par_step_shift   (par_step_shift[3]),
    .par_smooth_shift (par_smooth_shift[3]),
    .ctl_enable       (ctl_enable[3]),
    .ctl_flush        (ctl_flush[3]),
    .ctl_abort        (ctl_abort[3]),
    .sts_state        (sts_state[3]),
    .sts_idle         (sts_idle[3]),
    .sts_length_error (sts_length_error[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:23]),
    .scan_out         (scan_out[27:23])
  );

  // output reorder and link
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [1:0]  beat_dest;
  logic        beat_space;

  output_reorder u_reorder (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .spectrum_valid (spectrum_valid),
    .spectrum_data  (spectrum_data),
    .spectrum_last  (spectrum_last),
    .spectrum_hold  (spectrum_hold),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_dest      (beat_dest),
    .beat_space     (beat_space)
  );

  stream_egress u_egress (
    .clk        (clk_core),
    .reset_n    (core_reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_dest  (beat_dest),
    .beat_space (beat_space),
    .m_tdata    (m_axis_out_tdata),
    .m_tvalid   (egress_tvalid),
    .m_tlast    (m_axis_out_tlast),
    .m_tdest    (m_axis_out_tdest),
    .m_tready   (m_axis_out_tready)
  );

  assign scan_out[7:0] = 8'd0;

endmodule
