// Pass 2 of a bin: weights the read coefficients with a_x, a_y and the stored
// phase quadrant, then applies them to the buffered spectra of the previous
// chirp. The weighting products load in phase 0, the apply products in phase 2,
// and the combined bin leaves on the output registers at the end of phase 2.
module combining_pass (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              phase,
  input  logic [3:1]              stage_pass2,
  input  logic [8:0]              bin_b,
  input  logic [8:0]              bin_d,
  input  logic                    set_b,
  input  logic                    half_b,
  input  logic [1:0][15:0]        set_weight_x,
  input  logic [1:0][15:0]        set_weight_y,
  input  logic [127:0]            coefficient,
  input  logic [63:0]             spectra_data,
  input  logic signed [7:0][31:0] product,
  input  logic signed [15:0]      sum_re,
  input  logic signed [15:0]      sum_im,
  output logic                    spectra_read,
  output logic                    spectra_half,
  output logic [8:0]              spectra_bin,
  output logic                    combine_load,
  output logic [7:0][15:0]        combine_operand_a,
  output logic [7:0][15:0]        combine_operand_b,
  output logic                    out_valid,
  output logic [31:0]             out_data,
  output logic                    out_last
);

  logic phase0;
  logic phase1;
  logic phase2;
  logic phase3;

  assign phase0 = (phase == 2'd0);
  assign phase1 = (phase == 2'd1);
  assign phase2 = (phase == 2'd2);
  assign phase3 = (phase == 2'd3);

  function automatic logic [15:0] negate_saturated(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  // Second row turned by j^q
  logic [1:0]       quadrant;
  logic [15:0]      yx_re;
  logic [15:0]      yx_im;
  logic [15:0]      yy_re;
  logic [15:0]      yy_im;
  logic [15:0]      turned_yx_re;
  logic [15:0]      turned_yx_im;
  logic [15:0]      turned_yy_re;
  logic [15:0]      turned_yy_im;
  logic [15:0]      negated_yx_re;
  logic [15:0]      negated_yx_im;
  logic [15:0]      negated_yy_re;
  logic [15:0]      negated_yy_im;

  assign quadrant = {coefficient[80], coefficient[64]};
  assign yx_re    = {coefficient[79:65], 1'b0};
  assign yx_im    = {coefficient[95:81], 1'b0};
  assign yy_re    = coefficient[111:96];
  assign yy_im    = coefficient[127:112];

  assign negated_yx_re = negate_saturated(yx_re);
  assign negated_yx_im = negate_saturated(yx_im);
  assign negated_yy_re = negate_saturated(yy_re);
  assign negated_yy_im = negate_saturated(yy_im);

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_yx_re = yx_re;
        turned_yx_im = yx_im;
        turned_yy_re = yy_re;
        turned_yy_im = yy_im;
      end
      2'd1: begin
        turned_yx_re = negated_yx_im;
        turned_yx_im = yx_re;
        turned_yy_re = negated_yy_im;
        turned_yy_im = yy_re;
      end
      2'd2: begin
        turned_yx_re = negated_yx_re;
        turned_yx_im = negated_yx_im;
        turned_yy_re = negated_yy_re;
        turned_yy_im = negated_yy_im;
      end
      default: begin
        turned_yx_re = yx_im;
        turned_yx_im = negated_yx_re;
        turned_yy_re = yy_im;
        turned_yy_im = negated_yy_re;
      end
    endcase
  end

  // Weighted columns c_x, c_y
  logic [3:0][15:0] weighted;
  logic [63:0]      spectra;

  always_ff @(posedge clk) begin
    if (phase3 && stage_pass2[1]) begin
      for (int k = 0; k < 4; k++) begin
        logic [32:0]        first;
        logic [32:0]        second;
        logic [32:0]        save_sum;
        logic [32:0]        save_carry;
        logic signed [32:0] total;
        logic signed [17:0] scaled;
        first      = 33'(signed'(product[2*k]));
        second     = 33'(signed'(product[2*k+1]));
        save_sum   = first ^ second ^ 33'd16384;
        save_carry = ((first & second) | ((first | second) & 33'd16384)) << 1;
        total      = save_sum + save_carry;
        scaled = 18'(total >>> 15);
        if (scaled[17:15] != {3{scaled[17]}}) begin
          weighted[k] <= scaled[17] ? 16'h8000 : 16'h7fff;
        end else begin
          weighted[k] <= scaled[15:0];
        end
      end
    end
    if (phase1 && stage_pass2[2]) begin
      spectra <= spectra_data;
    end
  end

  // Operands: weighting in phase 0 (stage B), apply in phase 2 (stage C)
  logic [15:0] weight_x;
  logic [15:0] weight_y;

  assign weight_x = set_weight_x[set_b];
  assign weight_y = set_weight_y[set_b];

  always_comb begin
    if (!phase[1]) begin
      for (int k = 0; k < 4; k++) begin
        combine_operand_a[2*k]   = weight_x;
        combine_operand_a[2*k+1] = weight_y;
      end
      combine_operand_b[0] = coefficient[15:0];
      combine_operand_b[1] = turned_yx_re;
      combine_operand_b[2] = coefficient[31:16];
      combine_operand_b[3] = turned_yx_im;
      combine_operand_b[4] = coefficient[47:32];
      combine_operand_b[5] = turned_yy_re;
      combine_operand_b[6] = coefficient[63:48];
      combine_operand_b[7] = turned_yy_im;
    end else begin
      combine_operand_a[0] = weighted[0];
      combine_operand_a[1] = weighted[1];
      combine_operand_a[2] = weighted[2];
      combine_operand_a[3] = weighted[3];
      combine_operand_a[4] = weighted[0];
      combine_operand_a[5] = weighted[1];
      combine_operand_a[6] = weighted[2];
      combine_operand_a[7] = weighted[3];
      combine_operand_b[0] = spectra[15:0];
      combine_operand_b[1] = spectra[31:16];
      combine_operand_b[2] = spectra[47:32];
      combine_operand_b[3] = spectra[63:48];
      combine_operand_b[4] = spectra[31:16];
      combine_operand_b[5] = spectra[15:0];
      combine_operand_b[6] = spectra[63:48];
      combine_operand_b[7] = spectra[47:32];
    end
  end

  assign combine_load = (phase0 && stage_pass2[1]) || (phase2 && stage_pass2[2]);

  // Buffered spectra read in phase 3 of stage B
  assign spectra_read = phase3 && stage_pass2[1];
  assign spectra_half = ~half_b;
  assign spectra_bin  = bin_b;

  // Output registers at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= phase2 && stage_pass2[3];
      out_last  <= phase2 && stage_pass2[3] && (bin_d == 9'd511);
    end
    if (phase2 && stage_pass2[3]) begin
      out_data <= {sum_im, sum_re};
    end
  end

endmodule
