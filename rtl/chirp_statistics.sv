// Per-channel input statistics, placed over its partition.
// The channel's one multiplier squares the four parts of a bin over its
// 4-cycle slot, and the bin then leaves for the partition together with its
// radius. Each square is also added to the chirp total and to the noise-window
// sums. The sums of a whole chirp are held until the partition gives its
// verdict for that chirp, then they are queued for the shared divider or
// dropped.
module chirp_statistics (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        channel_on,
  // partition in INIT, weights back to WEIGHT_INIT
  input  logic        restart,

  // bins from the distribution
  input  logic        bin_valid,
  input  logic [63:0] bin_data,
  input  logic        bin_last,

  // settings
  input  logic [8:0]  noise_first,
  input  logic [8:0]  noise_last,
  input  logic [3:0]  step_shift,
  input  logic [3:0]  smooth_shift,

  // partition input
  output logic        in_valid,
  output logic [63:0] in_data,
  output logic [15:0] in_radius,
  output logic        in_last,

  // partition verdict
  input  logic        stat_valid,
  input  logic        stat_drop,
  input  logic [31:0] stat_rho_re,
  input  logic [31:0] stat_rho_im,

  // partition parameters
  output logic [15:0] par_weight_x,
  output logic [15:0] par_weight_y,
  output logic [3:0]  par_step_shift,
  output logic [3:0]  par_smooth_shift,

  // divider
  output logic        divide_request,
  input  logic        divide_grant,
  output logic [40:0] held_sum_x,
  output logic [40:0] held_sum_y,
  output logic [9:0]  held_length,
  input  logic        result_valid,
  input  logic [31:0] result_noise_x,
  input  logic [31:0] result_noise_y,
  input  logic [15:0] result_weight_x,
  input  logic [15:0] result_weight_y,

  // register read-back
  input  logic [2:0]  read_offset,
  output logic [31:0] read_data
);

  localparam logic [15:0] WEIGHT_INIT = 16'h4000;

  // operand stage
  // The distribution holds a bin for at least 4 cycles after bin_valid, so
  // the parts are taken straight from bin_data. The squares use magnitudes.
  logic        active_q;
  logic [1:0]  part_q;
  logic [15:0] operand_q;
  logic        operand_valid_q;
  logic [1:0]  operand_index_q;
  logic [15:0] part;
  logic [1:0]  part_index;

  assign part_index = bin_valid ? 2'd0 : part_q;

  assign part = part_index[1] ? (part_index[0] ? bin_data[63:48] : bin_data[47:32])
                              : (part_index[0] ? bin_data[31:16] : bin_data[15:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      part_q   <= 2'd0;
    end else if (bin_valid | active_q) begin
      active_q <= bin_valid | (part_q != 2'd3);
      part_q   <= bin_valid ? 2'd1 : part_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid | active_q) begin
      operand_q       <= part[15] ? 16'd0 - part : part;
      operand_index_q <= part_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
    end else if (bin_valid | active_q | operand_valid_q) begin
      operand_valid_q <= bin_valid | active_q;
    end
  end

  // Squaring in two edges. The magnitude is split into bytes a and b, and
  // a*a, a*b and b*b are registered before they are summed. The byte squares
  // add each symmetric pair of partial products once at double weight, which
  // halves their arrays against a general multiplier.
  function automatic logic [15:0] byte_square(input logic [7:0] value);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum[2 * i] = value[i];
    end
    for (int i = 0; i < 7; i++) begin
      sum = sum + ((16'(value >> (i + 1)) & {16{value[i]}}) << (2 * i + 2));
    end
    return sum;
  endfunction

  function automatic logic [15:0] byte_product(input logic [7:0] left, input logic [7:0] right);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + ((16'(left) & {16{right[i]}}) << i);
    end
    return sum;
  endfunction

  logic [15:0] partial_high_q;
  logic [15:0] partial_cross_q;
  logic [15:0] partial_low_q;
  logic        partial_valid_q;
  logic [1:0]  partial_index_q;
  logic [31:0] square_q;
  logic        square_valid_q;
  logic [1:0]  square_index_q;

  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      partial_high_q  <= byte_square(operand_q[15:8]);
      partial_cross_q <= byte_product(operand_q[15:8], operand_q[7:0]);
      partial_low_q   <= byte_square(operand_q[7:0]);
      partial_index_q <= operand_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      square_q       <= {partial_high_q, 16'd0} + {7'd0, partial_cross_q, 9'd0} + {16'd0, partial_low_q};
      square_index_q <= partial_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid_q <= 1'b0;
      square_valid_q  <= 1'b0;
    end else if (operand_valid_q | partial_valid_q | square_valid_q) begin
      partial_valid_q <= operand_valid_q;
      square_valid_q  <= partial_valid_q;
    end
  end

  // bin power and radius
  // The power is kept as a low half, a high half and the carry between them,
  // which joins the high half one cycle later. The radius of the fourth square
  // selects between two high sums by the carry of the last low sum, so no
  // carry chain is longer than 17 bits.
  logic [15:0] power_low_q;
  logic [16:0] power_high_q;
  logic        power_carry_q;
  logic [16:0] power_low_add;
  logic [16:0] power_high_add;
  logic [16:0] radius_carry0;
  logic [16:0] radius_carry1;
  logic [16:0] radius_sum;
  logic        bin_complete;

  assign bin_complete   = square_valid_q & (square_index_q == 2'd3);
  assign power_low_add  = {1'b0, power_low_q} + {1'b0, square_q[15:0]};
  assign power_high_add = power_high_q + {1'b0, square_q[31:16]} + 17'(power_carry_q);
  assign radius_carry0  = power_high_add;
  assign radius_carry1  = power_high_q + {1'b0, square_q[31:16]} + 17'(power_carry_q) + 17'd1;
  assign radius_sum     = power_low_add[16] ? radius_carry1 : radius_carry0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_low_q   <= 16'd0;
      power_high_q  <= 17'd0;
      power_carry_q <= 1'b0;
    end else if (square_valid_q) begin
      power_low_q   <= bin_complete ? 16'd0 : power_low_add[15:0];
      power_high_q  <= bin_complete ? 17'd0 : power_high_add;
      power_carry_q <= ~bin_complete & power_low_add[16];
    end
  end

  always_ff @(posedge clk) begin
    if (active_q & (part_q == 2'd3)) begin
      in_data <= bin_data;
      in_last <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else if (bin_complete | in_valid) begin
      in_valid <= bin_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_complete) begin
      in_radius <= radius_sum[16] ? 16'hFFFF : radius_sum[15:0];
    end
  end

  // chirp position and noise window
  logic [8:0]  bin_index_q;
  logic [8:0]  window_first_q;
  logic [8:0]  window_last_q;
  logic [8:0]  first_bin;
  logic [8:0]  last_bin;
  logic        chirp_start;
  logic        start_square;
  logic        in_window;
  logic        add_x;
  logic        add_y;

  assign chirp_start  = bin_index_q == 9'd0;
  assign start_square = square_valid_q & chirp_start & (square_index_q == 2'd0);
  assign first_bin    = (chirp_start & (square_index_q == 2'd0)) ? noise_first : window_first_q;
  assign last_bin     = (chirp_start & (square_index_q == 2'd0)) ? noise_last : window_last_q;
  assign in_window    = (bin_index_q >= first_bin) & (bin_index_q <= last_bin);
  assign add_x        = square_valid_q & in_window & ~square_index_q[1];
  assign add_y        = square_valid_q & in_window & square_index_q[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_index_q <= 9'd0;
    end else if (bin_complete) begin
      bin_index_q <= in_last ? 9'd0 : bin_index_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_square) begin
      window_first_q <= noise_first;
      window_last_q  <= noise_last;
    end
  end

  // The window decision takes most of a cycle, so the sums add the square
  // one cycle later from flops.
  logic        late_valid_q;
  logic [31:0] late_square_q;
  logic        late_start_q;
  logic        late_add_x_q;
  logic        late_add_y_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_valid_q <= 1'b0;
      late_start_q <= 1'b0;
      late_add_x_q <= 1'b0;
      late_add_y_q <= 1'b0;
    end else if (square_valid_q | late_valid_q) begin
      late_valid_q <= square_valid_q;
      late_start_q <= start_square;
      late_add_x_q <= add_x;
      late_add_y_q <= add_y;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid_q) begin
      late_square_q <= square_q;
    end
  end

  // Three sums: the chirp total and the two noise-window sums. Each adds its
  // 32-bit squares in two 16-bit segments, and the carry out of a segment
  // joins the next one later. A start drops the pending carries, which belong
  // to the chirp before, so that chirp still reads them through its resolved
  // value on the closing edge.
  logic [15:0] total_low_q;
  logic [15:0] total_middle_q;
  logic [9:0]  total_high_q;
  logic        total_low_carry_q;
  logic        total_middle_carry_q;
  logic [16:0] total_low_add;
  logic [16:0] total_middle_add;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] total_middle_resolved;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  total_high_resolved;
  logic        sum_clear;

  assign total_low_add    = {1'b0, total_low_q} + {1'b0, late_square_q[15:0]};
  assign total_middle_add = {1'b0, total_middle_q} + {1'b0, late_valid_q ? late_square_q[31:16] : 16'd0}
                          + 17'(total_low_carry_q);

  // a start always comes with its square
  always_ff @(posedge clk) begin
    if (late_start_q) begin
      total_low_q <= late_square_q[15:0];
    end else if (late_valid_q) begin
      total_low_q <= total_low_add[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (late_start_q) begin
      total_middle_q <= late_square_q[31:16];
    end else if (late_valid_q | total_low_carry_q) begin
      total_middle_q <= total_middle_add[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (late_start_q) begin
      total_high_q <= 10'd0;
    end else if (total_middle_carry_q) begin
      total_high_q <= total_high_q + 10'd1;
    end
  end

  assign sum_clear = !reset_n | late_start_q;

  always_ff @(posedge clk) begin
    if (sum_clear) begin
      total_low_carry_q    <= 1'b0;
      total_middle_carry_q <= 1'b0;
    end else if (late_valid_q | total_low_carry_q | total_middle_carry_q) begin
      total_low_carry_q    <= late_valid_q & total_low_add[16];
      total_middle_carry_q <= (late_valid_q | total_low_carry_q) & total_middle_add[16];
    end
  end

  assign total_middle_resolved = {1'b0, total_middle_q} + 17'(total_low_carry_q);
  assign total_high_resolved   = total_high_q + 10'(total_middle_carry_q) + 10'(total_middle_resolved[16]);

  // The x parts and the y parts of a bin are squared in different cycles, so
  // S_x and S_y share one pair of segment adders. A low carry then waits for
  // the next add to its own sum, or for the resolved value at the close.
  logic [1:0][15:0] window_low_q;
  logic [1:0][15:0] window_middle_q;
  logic [1:0][8:0]  window_high_q;
  logic [1:0]       window_low_carry_q;
  logic [1:0]       window_middle_carry_q;
  logic [1:0]       window_add;
  logic [16:0]      window_low_add;
  logic [16:0]      window_middle_add;
  logic [1:0][40:0] window_resolved;

  assign window_add        = {late_add_y_q, late_add_x_q};
  assign window_low_add    = {1'b0, window_low_q[late_add_y_q]} + {1'b0, late_square_q[15:0]};
  assign window_middle_add = {1'b0, window_middle_q[late_add_y_q]} + {1'b0, late_square_q[31:16]}
                           + 17'(window_low_carry_q[late_add_y_q]);

  for (genvar w = 0; w < 2; w++) begin : g_window

    logic        add;
    logic [16:0] middle_resolved;
    logic [8:0]  high_resolved;

    assign add = window_add[w];

    always_ff @(posedge clk) begin
      if (late_start_q) begin
        window_low_q[w] <= add ? late_square_q[15:0] : 16'd0;
      end else if (add) begin
        window_low_q[w] <= window_low_add[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (late_start_q) begin
        window_middle_q[w] <= add ? late_square_q[31:16] : 16'd0;
      end else if (add) begin
        window_middle_q[w] <= window_middle_add[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (late_start_q) begin
        window_high_q[w] <= 9'd0;
      end else if (window_middle_carry_q[w]) begin
        window_high_q[w] <= window_high_q[w] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_clear) begin
        window_low_carry_q[w] <= 1'b0;
      end else if (add) begin
        window_low_carry_q[w] <= window_low_add[16];
      end
    end

    always_ff @(posedge clk) begin
      if (sum_clear) begin
        window_middle_carry_q[w] <= 1'b0;
      end else if (add | window_middle_carry_q[w]) begin
        window_middle_carry_q[w] <= add & window_middle_add[16];
      end
    end

    // value with the pending carries folded in
    assign middle_resolved    = {1'b0, window_middle_q[w]} + 17'(window_low_carry_q[w]);
    assign high_resolved      = window_high_q[w] + 9'(window_middle_carry_q[w]) + 9'(middle_resolved[16]);
    assign window_resolved[w] = {high_resolved, middle_resolved[15:0], window_low_q[w]};

  end

  // hold a whole chirp for the verdict
  logic        close_q;
  logic        close_late_q;
  logic [15:0] held_radius_q;
  logic [40:0] held_sum_x_n;
  logic [40:0] held_sum_y_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_q      <= 1'b0;
      close_late_q <= 1'b0;
    end else if (bin_complete | close_q | close_late_q) begin
      close_q      <= bin_complete & in_last & (bin_index_q == 9'd511);
      close_late_q <= close_q;
    end
  end

  always_ff @(posedge clk) begin
    if (close_q) begin
      held_length <= (window_last_q >= window_first_q) ? 10'(window_last_q - window_first_q) + 10'd1 : 10'd0;
    end
  end

  // Only the radius min(T >> 25, 0xFFFF) is used later, so T is held as that.
  // The window sums are held in complement, because the mapped flop has only
  // an inverted output and the ports then need no inverter.
  always_ff @(posedge clk) begin
    if (close_late_q) begin
      held_sum_x_n  <= ~window_resolved[0];
      held_sum_y_n  <= ~window_resolved[1];
      held_radius_q <= total_high_resolved[9] ? 16'hFFFF : {total_high_resolved[8:0], total_middle_resolved[15:9]};
    end
  end

  assign held_sum_x = ~held_sum_x_n;
  assign held_sum_y = ~held_sum_y_n;

  // verdict
  logic [31:0] rho_re_q;
  logic [31:0] rho_im_q;
  logic [15:0] valid_chirps_q;
  logic [15:0] dropped_chirps_q;
  logic        verdict_valid;
  logic        verdict_drop;
  logic [15:0] valid_count;
  logic [15:0] dropped_count;

  assign verdict_valid = stat_valid & ~stat_drop;
  assign verdict_drop  = stat_valid & stat_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rho_re_q <= 32'd0;
      rho_im_q <= 32'd0;
    end else if (verdict_valid) begin
      rho_re_q <= stat_rho_re;
      rho_im_q <= stat_rho_im;
    end
  end

  // An incrementer for each count, so that the partition's late drop flag only
  // selects which register loads
  assign valid_count   = valid_chirps_q + 16'd1;
  assign dropped_count = dropped_chirps_q + 16'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_chirps_q <= 16'd0;
    end else if (verdict_valid) begin
      valid_chirps_q <= valid_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_chirps_q <= 16'd0;
    end else if (verdict_drop) begin
      dropped_chirps_q <= dropped_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      divide_request <= 1'b0;
    end else if (verdict_valid | divide_grant) begin
      divide_request <= verdict_valid;
    end
  end

  // results and parameters
  logic [15:0] radius_q;
  logic [31:0] noise_x_q;
  logic [31:0] noise_y_q;

  // the radius is published with the division results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      radius_q  <= 16'd0;
      noise_x_q <= 32'd0;
      noise_y_q <= 32'd0;
    end else if (result_valid) begin
      radius_q  <= held_radius_q;
      noise_x_q <= result_noise_x;
      noise_y_q <= result_noise_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n | restart) begin
      par_weight_x <= WEIGHT_INIT;
      par_weight_y <= WEIGHT_INIT;
    end else if (result_valid) begin
      par_weight_x <= result_weight_x;
      par_weight_y <= result_weight_y;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_on) begin
      par_step_shift   <= step_shift;
      par_smooth_shift <= smooth_shift;
    end
  end

  // read-back
  always_comb begin
    case (read_offset)
      3'd0:    read_data = {16'd0, radius_q};
      3'd1:    read_data = noise_x_q;
      3'd2:    read_data = noise_y_q;
      3'd3:    read_data = {par_weight_y, par_weight_x};
      3'd4:    read_data = rho_re_q;
      3'd5:    read_data = rho_im_q;
      3'd6:    read_data = {dropped_chirps_q, valid_chirps_q};
      default: read_data = 32'd0;
    endcase
  end

endmodule
