// AXI4-Lite register file on clk_cfg with one read and one write in flight.
// A write commits on the edge where both its address and its data are
// present. A read samples the clk_cfg registers on its address handshake, so
// a read that meets a write on one register returns the value before the
// write. Values kept in the clk_core domain return through a registered round
// trip and the read response follows two clk_cfg cycles after the address.
module axil_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // word addresses only, and no protection levels
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // settings towards clk_core
  output logic [3:0]  control_enable,
  output logic [3:0]  step_shift,
  output logic [3:0]  smooth_shift,
  output logic [8:0]  noise_first,
  output logic [8:0]  noise_last,
  output logic [23:0] flush_timeout,
  output logic [3:0]  flush_toggle,
  output logic [3:0]  abort_toggle,

  // status from clk_core
  input  logic [3:0]  length_error_set,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4850_4443;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [1:0]  DECERR   = 2'b11;

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL       = 10'h001;
  localparam logic [9:0] ADDRESS_COMMAND       = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h003;
  localparam logic [9:0] ADDRESS_LENGTH_ERROR  = 10'h004;
  localparam logic [9:0] ADDRESS_ADAPT         = 10'h005;
  localparam logic [9:0] ADDRESS_NOISE_WINDOW  = 10'h006;
  localparam logic [9:0] ADDRESS_FLUSH_TIMEOUT = 10'h007;

  logic        active_q;
  logic        core_in_reset_q;
  logic [3:0]  length_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  // core reset seen from clk_cfg
  always_ff @(posedge clk) begin
    core_in_reset_q <= ~core_reset_n;
  end

  // write channel
  logic        aw_held_q;
  logic [9:0]  aw_address_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        aw_take;
  logic        w_take;
  logic        commit;
  logic [9:0]  write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  write_strobe;
  logic        write_channel_region;
  logic        write_mapped;

  assign s_axil_awready = active_q & ~aw_held_q & ~s_axil_bvalid;
  assign s_axil_wready  = active_q & ~w_held_q & ~s_axil_bvalid;
  assign aw_take        = s_axil_awvalid & s_axil_awready;
  assign w_take         = s_axil_wvalid & s_axil_wready;
  assign commit         = (aw_held_q | aw_take) & (w_held_q | w_take);

  assign write_address = aw_held_q ? aw_address_q : s_axil_awaddr[11:2];
  assign write_data    = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strobe  = w_held_q ? w_strobe_q : s_axil_wstrb;

  assign write_channel_region = (write_address[9:5] == 5'b00010) & (write_address[2:0] != 3'd7);
  assign write_mapped         = (write_address < 10'd8) | write_channel_region;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else if (commit | aw_take | w_take) begin
      aw_held_q <= ~commit & (aw_held_q | aw_take);
      w_held_q  <= ~commit & (w_held_q | w_take);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address_q <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data_q   <= s_axil_wdata;
      w_strobe_q <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (commit | s_axil_bready) begin
      s_axil_bvalid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_bresp <= OKAY;
    end else if (commit) begin
      if (!write_mapped) begin
        s_axil_bresp <= DECERR;
      end else if ((write_address == ADDRESS_COMMAND) & core_in_reset_q) begin
        s_axil_bresp <= SLVERR;
      end else begin
        s_axil_bresp <= OKAY;
      end
    end
  end

  // registers
  logic write_control;
  logic write_command;
  logic write_length_error;
  logic write_adapt;
  logic write_noise_window;
  logic write_flush_timeout;

  assign write_control       = commit & (write_address == ADDRESS_CONTROL);
  assign write_command       = commit & (write_address == ADDRESS_COMMAND) & ~core_in_reset_q & write_strobe[0];
  assign write_length_error  = commit & (write_address == ADDRESS_LENGTH_ERROR) & write_strobe[0];
  assign write_adapt         = commit & (write_address == ADDRESS_ADAPT);
  assign write_noise_window  = commit & (write_address == ADDRESS_NOISE_WINDOW);
  assign write_flush_timeout = commit & (write_address == ADDRESS_FLUSH_TIMEOUT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_enable <= 4'd0;
    end else if (write_control & write_strobe[0]) begin
      control_enable <= write_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_shift   <= 4'd4;
      smooth_shift <= 4'd2;
    end else if (write_adapt) begin
      if (write_strobe[0]) begin
        step_shift <= write_data[3:0];
      end
      if (write_strobe[1]) begin
        smooth_shift <= write_data[11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_first <= 9'd448;
      noise_last  <= 9'd511;
    end else if (write_noise_window) begin
      if (write_strobe[0]) begin
        noise_first[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        noise_first[8] <= write_data[8];
      end
      if (write_strobe[2]) begin
        noise_last[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        noise_last[8] <= write_data[24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_timeout <= 24'h01_0000;
    end else if (write_flush_timeout) begin
      if (write_strobe[0]) begin
        flush_timeout[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        flush_timeout[15:8] <= write_data[15:8];
      end
      if (write_strobe[2]) begin
        flush_timeout[23:16] <= write_data[23:16];
      end
    end
  end

  // command toggles, cleared by either reset
  always_ff @(posedge clk) begin
    if (!reset_n | core_in_reset_q) begin
      flush_toggle <= 4'd0;
      abort_toggle <= 4'd0;
    end else if (write_command) begin
      flush_toggle <= flush_toggle ^ write_data[3:0];
      abort_toggle <= abort_toggle ^ write_data[7:4];
    end
  end

  // sticky length errors, a new error wins over the clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error_q <= 4'd0;
    end else if (write_length_error | (length_error_set != 4'd0)) begin
      length_error_q <= (length_error_q & ~(write_length_error ? write_data[3:0] : 4'd0)) | length_error_set;
    end
  end

  // read channel
  logic        read_busy_q;
  logic [1:0]  read_phase_q;
  logic        read_core_q;
  logic [31:0] read_local_q;
  logic        ar_take;
  logic [9:0]  ar_address;
  logic        read_channel_region;
  logic        read_mapped;
  logic [31:0] local_value;

  assign s_axil_arready = active_q & ~read_busy_q;
  assign ar_take        = s_axil_arvalid & s_axil_arready;
  assign ar_address     = s_axil_araddr[11:2];

  assign read_channel_region = (ar_address[9:5] == 5'b00010) & (ar_address[2:0] != 3'd7);
  assign read_mapped         = (ar_address < 10'd8) | read_channel_region;

  always_comb begin
    case (ar_address)
      ADDRESS_ID:            local_value = ID_VALUE;
      ADDRESS_CONTROL:       local_value = {28'd0, control_enable};
      ADDRESS_LENGTH_ERROR:  local_value = {28'd0, length_error_q};
      ADDRESS_ADAPT:         local_value = {20'd0, smooth_shift, 4'd0, step_shift};
      ADDRESS_NOISE_WINDOW:  local_value = {7'd0, noise_last, 7'd0, noise_first};
      ADDRESS_FLUSH_TIMEOUT: local_value = {8'd0, flush_timeout};
      default:               local_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy_q  <= 1'b0;
      read_phase_q <= 2'd0;
    end else if (ar_take | read_busy_q) begin
      if (ar_take) begin
        read_busy_q  <= 1'b1;
        read_phase_q <= 2'd1;
      end else if (read_phase_q != 2'd0) begin
        read_phase_q <= (read_phase_q == 2'd1) ? 2'd2 : 2'd0;
      end else if (s_axil_rvalid & s_axil_rready) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_address <= ar_address;
      read_core_q  <= (ar_address == ADDRESS_STATUS) | read_channel_region;
      read_local_q <= local_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_rresp <= OKAY;
    end else if (ar_take) begin
      s_axil_rresp <= read_mapped ? OKAY : DECERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else if (ar_take | (read_phase_q == 2'd2)) begin
      read_request <= ar_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase_q == 2'd2) begin
      s_axil_rdata <= read_core_q ? core_read_data : read_local_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if ((read_phase_q == 2'd2) | s_axil_rready) begin
      s_axil_rvalid <= read_phase_q == 2'd2;
    end
  end

endmodule
