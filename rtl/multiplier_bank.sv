// Ten shared multipliers on the fixed four-phase schedule of a slot.
// Multipliers 0 to 7 take the loop's row products when their operands load in
// phases 3 and 1 and the combining pass's products in phases 0 and 2.
// Multipliers 8 and 9 take the loop's squares and the error products
// e (z.re + z.im) and e (z.re - z.im), which need a 17-bit multiplicand.
module multiplier_bank #(
  parameter int MULTIPLIERS = 10
) (
  input  logic                     clk,
  input  logic                     phase_odd,
  input  logic                     row_load,
  input  logic                     combine_load,
  input  logic                     error_load,
  input  logic signed [7:0][15:0]  row_operand_a,
  input  logic signed [7:0][15:0]  row_operand_b,
  input  logic signed [7:0][15:0]  combine_operand_a,
  input  logic signed [7:0][15:0]  combine_operand_b,
  input  logic signed [1:0][16:0]  error_operand_a,
  input  logic signed [1:0][15:0]  error_operand_b,
  output logic signed [MULTIPLIERS-1:0][31:0] product
);

  // Only the four-cycle slot schedule is built
  initial assert (MULTIPLIERS == 10);

  logic                          shared_load;
  logic signed [7:0][15:0]       operand_a;
  logic signed [7:0][15:0]       operand_b;
  logic signed [1:0][16:0]       error_a;
  logic signed [1:0][15:0]       error_b;
  logic [MULTIPLIERS-1:0]        operand_valid;
  logic [MULTIPLIERS-1:0]        stage1_valid;

  // Phases 0 and 2 load the combining pass, phases 1 and 3 the loop rows
  assign shared_load = phase_odd ? row_load : combine_load;

  always_ff @(posedge clk) begin
    if (shared_load) begin
      for (int i = 0; i < 8; i++) begin
        operand_a[i] <= phase_odd ? row_operand_a[i] : combine_operand_a[i];
        operand_b[i] <= phase_odd ? row_operand_b[i] : combine_operand_b[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      error_a <= error_operand_a;
      error_b <= error_operand_b;
    end
  end

  // Stage enables follow the operand loads
  always_ff @(posedge clk) begin
    operand_valid <= {{2{error_load}}, {8{shared_load}}};
    stage1_valid  <= operand_valid;
  end

  for (genvar i = 0; i < 8; i++) begin : g_shared
    multiplier u_multiplier (
      .clk           (clk),
      .stage1_enable (operand_valid[i]),
      .stage2_enable (stage1_valid[i]),
      .operand_a     (operand_a[i]),
      .operand_b     (operand_b[i]),
      .product       (product[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_error
    multiplier #(
      .WIDTH_A (17)
    ) u_multiplier (
      .clk           (clk),
      .stage1_enable (operand_valid[8+i]),
      .stage2_enable (stage1_valid[8+i]),
      .operand_a     (error_a[i]),
      .operand_b     (error_b[i]),
      .product       (product[8+i])
    );
  end

endmodule
