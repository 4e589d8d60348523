// Channel enables and the root clock gate of every partition.
// After its bit is cleared a channel stays enabled while the first beat of a
// chirp is still on its way to the partition, so that the partition never
// drains before a chirp that the link has started. The root gate stays open
// while the channel is enabled, while the partition is not idle, for a
// settling time after the enable falls, and while the core reset is asserted,
// from the first edge after the reset asserts. Its enable flop sits beside the
// gate and alone drives the gate's enable, so that no path from the core reset
// synchronizer ends at the gate, which the root net clocks ahead of the
// register tree.
module power_control (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       scan_en,

  input  logic [3:0] core_enable,
  input  logic [3:0] chirp_started,
  input  logic [3:0] in_valid,
  input  logic [3:0] in_last,
  input  logic [3:0] idle,

  output logic [3:0] channel_enable,
  output logic [3:0] channel_clk
);

  // covers the round trip of ctl_enable to sts_idle through the partition pins
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic       enable_next;
    logic [2:0] enable_history_q;
    logic [3:0] settle_q;
    logic       gate_enable_q;
    logic       delivered_in_chirp_q;
    logic [2:0] starts_pending_q;
    logic       chirp_delivered;

    // chirps started at the link whose first beat the partition has not seen
    assign chirp_delivered = in_valid[c] & ~delivered_in_chirp_q;

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        delivered_in_chirp_q <= 1'b0;
      end else if (in_valid[c]) begin
        delivered_in_chirp_q <= ~in_last[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        starts_pending_q <= 3'd0;
      end else if (chirp_started[c] ^ chirp_delivered) begin
        starts_pending_q <= chirp_started[c] ? starts_pending_q + 3'd1 : starts_pending_q - 3'd1;
      end
    end

    // A first beat taken in the last cycle of the enable reaches the pending
    // count three edges later, so the enable is stretched by three cycles.
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        enable_history_q <= 3'd0;
      end else begin
        enable_history_q <= {enable_history_q[1:0], core_enable[c]};
      end
    end

    assign enable_next = core_enable[c] | (enable_history_q != 3'd0) | (starts_pending_q != 3'd0);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        channel_enable[c] <= 1'b0;
      end else begin
        channel_enable[c] <= enable_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        settle_q <= 4'd0;
      end else if (channel_enable[c] | (settle_q != 4'd0)) begin
        settle_q <= channel_enable[c] ? SETTLE_CYCLES : settle_q - 4'd1;
      end
    end

    // root gate enable, ungated
    always_ff @(posedge clk) begin
      gate_enable_q <= enable_next | channel_enable[c] | ~idle[c] | (settle_q != 4'd0) | ~core_reset_n;
    end

    clock_gate u_root_gate (
      .clk         (clk),
      .enable      (gate_enable_q),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[c])
    );

  end

endmodule
