// Complex sum of four products with rounding to 16 bits, shared by z_x, z_y and the output
module apply_sum (
  input  logic                    clk,
  input  logic                    load,
  input  logic signed [7:0][31:0] product,
  output logic signed [15:0]      result_re,
  output logic signed [15:0]      result_im
);

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;

  function automatic logic [33:0] save_sum(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [33:0] save_carry(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // re = p0 - p1 + p2 - p3 and im = p4 + p5 + p6 + p7, each plus 2^13 for
  // rounding, through a carry-save tree and one carry-propagate add. The two
  // negations add 2 to the real constant.
  logic [7:0][33:0] term;
  logic [33:0]      re_sum1;
  logic [33:0]      re_carry1;
  logic [33:0]      re_sum2;
  logic [33:0]      re_carry2;
  logic [33:0]      re_sum3;
  logic [33:0]      re_carry3;
  logic [33:0]      im_sum1;
  logic [33:0]      im_carry1;
  logic [33:0]      im_sum2;
  logic [33:0]      im_carry2;
  logic [33:0]      im_sum3;
  logic [33:0]      im_carry3;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      term[k] = 34'(signed'(product[k]));
    end
    term[1] = ~term[1];
    term[3] = ~term[3];
  end

  assign re_sum1   = save_sum(term[0], term[1], term[2]);
  assign re_carry1 = save_carry(term[0], term[1], term[2]);
  assign re_sum2   = save_sum(re_sum1, re_carry1, term[3]);
  assign re_carry2 = save_carry(re_sum1, re_carry1, term[3]);
  assign re_sum3   = save_sum(re_sum2, re_carry2, 34'd8194);
  assign re_carry3 = save_carry(re_sum2, re_carry2, 34'd8194);
  assign sum_re    = re_sum3 + re_carry3;

  assign im_sum1   = save_sum(term[4], term[5], term[6]);
  assign im_carry1 = save_carry(term[4], term[5], term[6]);
  assign im_sum2   = save_sum(im_sum1, im_carry1, term[7]);
  assign im_carry2 = save_carry(im_sum1, im_carry1, term[7]);
  assign im_sum3   = save_sum(im_sum2, im_carry2, 34'd8192);
  assign im_carry3 = save_carry(im_sum2, im_carry2, 34'd8192);
  assign sum_im    = im_sum3 + im_carry3;

  always_ff @(posedge clk) begin
    if (load) begin
      rounded_re <= 20'(sum_re >>> 14);
      rounded_im <= 20'(sum_im >>> 14);
    end
  end

  // Saturation in the following cycle
  always_comb begin
    if (rounded_re[19:15] != {5{rounded_re[19]}}) begin
      result_re = rounded_re[19] ? 16'sh8000 : 16'sh7fff;
    end else begin
      result_re = rounded_re[15:0];
    end
    if (rounded_im[19:15] != {5{rounded_im[19]}}) begin
      result_im = rounded_im[19] ? 16'sh8000 : 16'sh7fff;
    end else begin
      result_im = rounded_im[15:0];
    end
  end

endmodule
