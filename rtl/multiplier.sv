// Two-stage signed multiplier with a 16-bit radix-4 Booth operand and a 16- or
// 17-bit multiplicand. The first stage selects the eight Booth rows and reduces
// them with full adders to a sum and a carry word, and the second stage adds
// the two words. The operands come from registers in front of the module, so
// the product is registered two edges after the operands.
module multiplier #(
  parameter int WIDTH_A = 16
) (
  input  logic                      clk,
  input  logic                      stage1_enable,
  input  logic                      stage2_enable,
  input  logic signed [WIDTH_A-1:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  // Sign bits of the rows are inverted and their sign extension is folded
  // into one constant, -(2^(WIDTH_A + 1) * (4^8 - 1) / 3) modulo 2^32.
  localparam int          RowWidth     = WIDTH_A + 2;
  localparam logic [63:0] SignSum      = 64'd21845 << (WIDTH_A + 1);
  localparam logic [31:0] SignConstant = 32'(~SignSum + 64'd1);

  // The product must fit in 32 bits, so only 16- and 17-bit multiplicands
  initial assert (WIDTH_A == 16 || WIDTH_A == 17);

  logic [16:0] multiplier_bits;
  logic [31:0] rows [9];
  logic [7:0]  negative;

  assign multiplier_bits = {operand_b, 1'b0};

  // Booth rows
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [RowWidth-1:0] magnitude;
      logic [RowWidth-1:0] row;
      triplet = multiplier_bits[2*i +: 3];
      one = triplet[0] ^ triplet[1];
      two = (triplet == 3'b011) | (triplet == 3'b100);
      negative[i] = triplet[2] & ~(triplet[1] & triplet[0]);
      if (one) begin
        magnitude = {{2{operand_a[WIDTH_A-1]}}, operand_a};
      end else if (two) begin
        magnitude = {operand_a[WIDTH_A-1], operand_a, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = negative[i] ? ~magnitude : magnitude;
      rows[i] = 32'({~row[RowWidth-1], row[RowWidth-2:0]}) << (2 * i);
    end
    rows[8] = SignConstant;
    for (int i = 0; i < 8; i++) begin
      rows[8][2*i] = negative[i];
    end
  end

  // Carry-save tree, nine rows to two
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  logic [31:0] level4 [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i]     = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1]   = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level2[2*i]     = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1]   = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  logic [31:0] sum_word;
  logic [31:0] carry_word;

  always_ff @(posedge clk) begin
    if (stage1_enable) begin
      sum_word   <= level4[0];
      carry_word <= level4[1];
    end
  end

  // Final addition
  always_ff @(posedge clk) begin
    if (stage2_enable) begin
      product <= $signed(sum_word + carry_word);
    end
  end

endmodule
