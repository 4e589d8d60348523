// Registered paths between the west band, the partitions and the east band.
// Each channel holds 8 credits for the partition input FIFO and sends at most
// one bin every 4 cycles, because its statistics multiplier needs the four
// cycles to square the bin and reads it from the send register meanwhile.
// Signals that run further than one partition width along the row get one
// extra register stage placed mid-row: bins and credits of channels 2 and 3,
// and the output bins and out_hold of channels 0 to 2. The flush timeout of
// each channel runs here too, from the last bin of a chirp.
module stream_distribution (
  input  logic               clk,
  input  logic               reset_n,

  // skid buffer heads
  input  logic [3:0]         head_valid,
  input  logic [3:0][63:0]   head_data,
  input  logic [3:0]         head_last,
  output logic [3:0]         head_pop,

  // bins towards the statistics and the partitions
  output logic [3:0]         bin_valid,
  output logic [3:0][63:0]   bin_data,
  output logic [3:0]         bin_last,

  // partition side
  input  logic [3:0]         in_credit,
  input  logic [3:0]         out_valid,
  input  logic [3:0][31:0]   out_data,
  input  logic [3:0]         out_last,
  output logic [3:0]         out_hold,

  // reorder side
  output logic [3:0]         spectrum_valid,
  output logic [3:0][31:0]   spectrum_data,
  output logic [3:0]         spectrum_last,
  input  logic [3:0]         spectrum_hold,

  // control port stage
  input  logic [3:0]         channel_enable,
  input  logic [3:0]         command_flush,
  input  logic [3:0]         command_abort,
  input  logic [23:0]        flush_timeout,
  output logic [3:0]         ctl_enable,
  output logic [3:0]         ctl_flush,
  output logic [3:0]         ctl_abort,
  input  logic [3:0][2:0]    sts_state,
  input  logic [3:0]         sts_idle,
  input  logic [3:0]         sts_length_error,
  output logic [3:0][2:0]    state,
  output logic [3:0]         idle,
  output logic [3:0]         length_error
);

  localparam logic [3:0] INBOUND_STAGE  = 4'b1100;
  localparam logic [3:0] OUTBOUND_STAGE = 4'b0111;

  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic [3:0]  credits_q;
    logic [1:0]  meter_q;
    logic        credit_return;
    logic        pop;

    logic        sent_valid_q;
    logic [63:0] sent_data_q;
    logic        sent_last_q;

    logic        armed_q;
    logic [23:0] idle_cycles_q;
    logic        timeout_fire;

    // send decision
    assign pop = head_valid[c] & (credits_q != 4'd0) & (meter_q == 2'd0);
    assign head_pop[c] = pop;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        meter_q <= 2'd0;
      end else if (pop | (meter_q != 2'd0)) begin
        meter_q <= pop ? 2'd3 : meter_q - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits_q <= 4'd8;
      end else if (pop ^ credit_return) begin
        credits_q <= pop ? credits_q - 4'd1 : credits_q + 4'd1;
      end
    end

      // send register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sent_valid_q <= 1'b0;
      end else if (pop | sent_valid_q) begin
        sent_valid_q <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        sent_data_q <= head_data[c];
        sent_last_q <= head_last[c];
      end
    end

    // inbound mid-row stage
    if (INBOUND_STAGE[c]) begin : g_inbound_stage
      logic        stage_valid_q;
      logic [63:0] stage_data_n_q;
      logic        stage_last_q;
      logic        stage_credit_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          stage_valid_q <= 1'b0;
        end else if (sent_valid_q | stage_valid_q) begin
          stage_valid_q <= sent_valid_q;
        end
      end

      // The stage holds the bin in complement. With the inverting output of
      // the mapped flop, neither the send register nor the stage then needs
      // an inverter on its output.
      always_ff @(posedge clk) begin
        if (sent_valid_q) begin
          stage_data_n_q <= ~sent_data_q;
          stage_last_q   <= sent_last_q;
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          stage_credit_q <= 1'b0;
        end else if (in_credit[c] | stage_credit_q) begin
          stage_credit_q <= in_credit[c];
        end
      end

      assign bin_valid[c]  = stage_valid_q;
      assign bin_data[c]   = ~stage_data_n_q;
      assign bin_last[c]   = stage_last_q;
      assign credit_return = stage_credit_q;
    end else begin : g_inbound_direct
      logic credit_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          credit_q <= 1'b0;
        end else if (in_credit[c] | credit_q) begin
          credit_q <= in_credit[c];
        end
      end

      assign bin_valid[c]  = sent_valid_q;
      assign bin_data[c]   = sent_data_q;
      assign bin_last[c]   = sent_last_q;
      assign credit_return = credit_q;
    end

    // outbound mid-row stage
    if (OUTBOUND_STAGE[c]) begin : g_outbound_stage
      logic        stage_valid_q;
      logic [31:0] stage_data_q;
      logic        stage_last_q;
      logic        stage_hold_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          stage_valid_q <= 1'b0;
          stage_hold_q  <= 1'b0;
        end else begin
          if (out_valid[c] | stage_valid_q) begin
            stage_valid_q <= out_valid[c];
          end
          if (spectrum_hold[c] ^ stage_hold_q) begin
            stage_hold_q <= spectrum_hold[c];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (out_valid[c]) begin
          stage_data_q <= out_data[c];
          stage_last_q <= out_last[c];
        end
      end

      assign spectrum_valid[c] = stage_valid_q;
      assign spectrum_data[c]  = stage_data_q;
      assign spectrum_last[c]  = stage_last_q;
      assign out_hold[c]       = stage_hold_q;
    end else begin : g_outbound_direct
      assign spectrum_valid[c] = out_valid[c];
      assign spectrum_data[c]  = out_data[c];
      assign spectrum_last[c]  = out_last[c];
      assign out_hold[c]       = spectrum_hold[c];
    end

    // Flush timeout after a chirp end. The count is compared as at least and
    // stops at its top, so a timeout written below the cycles already passed
    // fires at once.
    assign timeout_fire = armed_q & (flush_timeout != 24'd0) & (idle_cycles_q >= flush_timeout);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        armed_q <= 1'b0;
      end else if (pop | timeout_fire | ~channel_enable[c]) begin
        armed_q <= pop & head_last[c] & channel_enable[c];
      end
    end

    always_ff @(posedge clk) begin
      if ((pop & head_last[c]) | armed_q) begin
        idle_cycles_q <= pop ? 24'd1 : idle_cycles_q + 24'(idle_cycles_q != '1);
      end
    end

    // control and status port stage
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ctl_enable[c] <= 1'b0;
        ctl_flush[c]  <= 1'b0;
        ctl_abort[c]  <= 1'b0;
      end else begin
        ctl_enable[c] <= channel_enable[c];
        ctl_flush[c]  <= command_flush[c] | timeout_fire;
        ctl_abort[c]  <= command_abort[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        length_error[c] <= 1'b0;
      end else begin
        length_error[c] <= sts_length_error[c];
      end
    end

    always_ff @(posedge clk) begin
      state[c] <= sts_state[c];
      idle[c]  <= sts_idle[c];
    end

  end

endmodule
