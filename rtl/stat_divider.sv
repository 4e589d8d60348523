// Radix-2 restoring divider shared by the four channels.
// A granted channel gets three divisions: N_x = S_x / L, N_y = S_y / L and
// t = S_y * 2^15 / (S_x + S_y), from which the weights a_x and a_y follow.
// Every step subtracts in two halves over two cycles to keep the 43-bit
// subtraction out of one clock period.
module stat_divider (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0][40:0]  sum_x,
  input  logic [3:0][40:0]  sum_y,
  input  logic [3:0][9:0]   length,

  output logic [3:0]        result_valid,
  output logic [31:0]       result_noise_x,
  output logic [31:0]       result_noise_y,
  output logic [15:0]       result_weight_x,
  output logic [15:0]       result_weight_y
);

  localparam logic [15:0] WEIGHT_INIT = 16'h4000;
  localparam logic [15:0] WEIGHT_MAX  = 16'h7FFF;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    TOTAL_LOW,
    TOTAL_HIGH,
    LOAD,
    DIVIDE,
    PUBLISH
  } state_t;

  state_t      state_q;
  logic [1:0]  channel_q;
  logic [1:0]  division_q;
  logic [40:0] operand_x_q;
  logic [40:0] operand_y_q;
  logic [9:0]  length_q;
  logic [20:0] total_low_q;
  logic        total_carry_q;
  logic [20:0] total_high_q;
  logic [41:0] total;

  logic [41:0] remainder_q;
  logic [31:0] shift_q;
  logic [41:0] divisor_q;
  logic [5:0]  steps_q;
  logic        half_q;
  logic [21:0] low_difference_q;
  logic        low_borrow_q;

  logic [42:0] trial;
  logic [22:0] low_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] high_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        negative;

  logic [3:0]  pick;
  logic [1:0]  pick_channel;

  assign total = {total_high_q, total_low_q};

  // fixed priority, lowest channel first
  always_comb begin
    pick         = 4'd0;
    pick_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (request[c]) begin
        pick         = 4'd1 << c;
        pick_channel = 2'(c);
      end
    end
  end

  // One step in two halves. The quotient bits enter shift_q from the right as
  // the dividend bits leave it, so after the last step it holds the quotient.
  assign trial           = {remainder_q, shift_q[31]};
  assign low_difference  = {1'b0, trial[21:0]} - {1'b0, divisor_q[21:0]};
  assign high_difference = {1'b0, trial[42:22]} - {2'b00, divisor_q[41:22]} - 22'(low_borrow_q);
  assign negative        = high_difference[21];

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q      <= IDLE;
      grant        <= 4'd0;
      result_valid <= 4'd0;
    end else begin
      grant        <= 4'd0;
      result_valid <= 4'd0;
      case (state_q)
        IDLE: begin
          if (request != 4'd0) begin
            grant   <= pick;
            state_q <= CAPTURE;
          end
        end
        CAPTURE:    state_q <= TOTAL_LOW;
        TOTAL_LOW:  state_q <= TOTAL_HIGH;
        TOTAL_HIGH: state_q <= LOAD;
        LOAD: begin
          if ((division_q == 2'd2) ? (total != 42'd0) : (length_q != 10'd0)) begin
            state_q <= DIVIDE;
          end else if (division_q == 2'd2) begin
            state_q <= PUBLISH;
          end
        end
        DIVIDE: begin
          if (half_q & (steps_q == 6'd1) & (division_q == 2'd2)) begin
            state_q <= PUBLISH;
          end else if (half_q & (steps_q == 6'd1)) begin
            state_q <= LOAD;
          end
        end
        PUBLISH: begin
          result_valid <= 4'd1 << channel_q;
          state_q      <= IDLE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // operands
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      channel_q <= pick_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == CAPTURE) begin
      operand_x_q <= sum_x[channel_q];
      operand_y_q <= sum_y[channel_q];
      length_q    <= length[channel_q];
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TOTAL_LOW) begin
      {total_carry_q, total_low_q} <= {1'b0, operand_x_q[20:0]} + {1'b0, operand_y_q[20:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == TOTAL_HIGH) begin
      total_high_q <= {1'b0, operand_x_q[40:21]} + {1'b0, operand_y_q[40:21]} + 21'(total_carry_q);
    end
  end

  // division steps
  always_ff @(posedge clk) begin
    if (state_q == TOTAL_HIGH) begin
      division_q <= 2'd0;
    end else if ((state_q == LOAD) & (division_q != 2'd2) & (length_q == 10'd0)) begin
      division_q <= division_q + 2'd1;
    end else if ((state_q == DIVIDE) & half_q & (steps_q == 6'd1)) begin
      division_q <= division_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LOAD) begin
      half_q <= 1'b0;
      case (division_q)
        2'd0: begin
          remainder_q <= {33'd0, operand_x_q[40:32]};
          shift_q     <= operand_x_q[31:0];
          divisor_q   <= {32'd0, length_q};
          steps_q     <= 6'd32;
        end
        2'd1: begin
          remainder_q <= {33'd0, operand_y_q[40:32]};
          shift_q     <= operand_y_q[31:0];
          divisor_q   <= {32'd0, length_q};
          steps_q     <= 6'd32;
        end
        default: begin
          remainder_q <= {2'd0, operand_y_q[40:1]};
          shift_q     <= {operand_y_q[0], 31'd0};
          divisor_q   <= total;
          steps_q     <= 6'd16;
        end
      endcase
    end else if (state_q == DIVIDE) begin
      half_q <= ~half_q;
      if (~half_q) begin
        low_difference_q <= low_difference[21:0];
        low_borrow_q     <= low_difference[22];
      end else begin
        remainder_q <= negative ? trial[41:0] : {high_difference[19:0], low_difference_q};
        shift_q     <= {shift_q[30:0], ~negative};
        steps_q     <= steps_q - 6'd1;
      end
    end
  end

  // results
  logic [15:0] ratio;
  logic [15:0] complement;

  always_ff @(posedge clk) begin
    if (state_q == TOTAL_HIGH) begin
      result_noise_x <= 32'd0;
      result_noise_y <= 32'd0;
    end else if ((state_q == LOAD) & (division_q == 2'd1) & (length_q != 10'd0)) begin
      result_noise_x <= shift_q;
    end else if ((state_q == LOAD) & (division_q == 2'd2) & (length_q != 10'd0)) begin
      result_noise_y <= shift_q;
    end
  end

  assign ratio      = shift_q[15:0];
  assign complement = 16'h8000 - ratio;

  always_ff @(posedge clk) begin
    if (state_q == PUBLISH) begin
      result_weight_x <= (total == 42'd0) ? WEIGHT_INIT : (ratio > WEIGHT_MAX) ? WEIGHT_MAX : ratio;
      result_weight_y <= (total == 42'd0) ? WEIGHT_INIT : (complement > WEIGHT_MAX) ? WEIGHT_MAX : complement;
    end
  end

endmodule
