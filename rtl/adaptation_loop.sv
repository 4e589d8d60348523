// Pass 1 of a bin: smoothing toward bin b-3, the 2 x 2 apply, the modulus
// error, the sign-data update and the phase quadrant, with the rho sums.
// Row x runs two cycles ahead of row y on the shared multipliers, and each row
// closes its loop from smoothing to finished coefficients in 12 cycles, which
// is exactly the spacing of bins b-3 and b at one bin a slot. Finished rows are
// kept by bin number modulo 3, so a stalled stream still smooths toward bin b-3.
module adaptation_loop (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,
  input  logic [1:0]              phase,
  input  logic                    issue_data,
  input  logic [63:0]             head_data,
  input  logic [15:0]             head_radius,
  input  logic [4:0]              stage_pass1,
  input  logic                    read_valid,
  input  logic                    event_c,
  input  logic                    drop_c,
  input  logic [8:0]              bin_a,
  input  logic [8:0]              bin_b,
  input  logic [8:0]              bin_e,
  input  logic [1:0]              ring_a,
  input  logic [1:0]              ring_b,
  input  logic [1:0]              ring_d,
  input  logic [1:0]              ring_e,
  input  logic                    set_a,
  input  logic                    set_b,
  input  logic [3:0]              step_shift_d,
  input  logic [1:0][3:0]         set_smooth_shift,
  input  logic [127:0]            coefficient_data,
  input  logic signed [1:0][31:0] product,
  input  logic signed [15:0]      sum_re,
  input  logic signed [15:0]      sum_im,
  output logic [127:0]            coefficient,
  output logic [63:0]             input_data,
  output logic                    row_load,
  output logic [7:0][15:0]        row_operand_a,
  output logic [7:0][15:0]        row_operand_b,
  output logic                    error_load,
  output logic [1:0][16:0]        error_operand_a,
  output logic [1:0][15:0]        error_operand_b,
  output logic                    write_request,
  output logic [8:0]              write_bin,
  output logic [127:0]            write_data,
  output logic                    stat_valid,
  output logic                    stat_drop,
  output logic [31:0]             stat_rho_re,
  output logic [31:0]             stat_rho_im
);

  logic phase0;
  logic phase1;
  logic phase2;
  logic phase3;

  assign phase0 = (phase == 2'd0);
  assign phase1 = (phase == 2'd1);
  assign phase2 = (phase == 2'd2);
  assign phase3 = (phase == 2'd3);

  // Bin data along the slot stages
  logic [63:0] data_b;
  logic [15:0] radius_a;
  logic [15:0] radius_b;
  logic [15:0] radius_c;
  logic [15:0] radius_d;
  logic [3:0]  sign_b;
  logic [3:0]  sign_c;
  logic [3:0]  sign_d;

  always_ff @(posedge clk) begin
    if (issue_data) begin
      input_data <= head_data;
      radius_a   <= head_radius;
    end
    if (phase3 && stage_pass1[0]) begin
      data_b   <= input_data;
      radius_b <= radius_a;
      sign_b   <= {input_data[63], input_data[47], input_data[31], input_data[15]};
    end
    if (phase3 && stage_pass1[1]) begin
      radius_c <= radius_b;
      sign_c   <= sign_b;
    end
    if (phase3 && stage_pass1[2]) begin
      radius_d <= radius_c;
      sign_d   <= sign_c;
    end
  end

  // Coefficient entry, read for both passes
  always_ff @(posedge clk) begin
    if (phase1 && read_valid) begin
      coefficient <= coefficient_data;
    end
  end

  logic [7:0][15:0] prior;

  // Bit 0 of w_yx carries the phase quadrant and reads as 0
  always_comb begin
    prior = coefficient;
    prior[4][0] = 1'b0;
    prior[5][0] = 1'b0;
  end

  // Smoothing terms, one cycle ahead of the smoothing: phase 2 for row x
  // (stage A), phase 0 for row y (stage B). The finished row of bin b-3 is
  // taken from the F unit when it finishes in that same cycle. Bins 0 to 2
  // take W itself as the neighbour, which makes the smoothed prior W.
  // The smoothing shift is taken from stage A's set a cycle early, in phase 1
  // for row x and in phase 3 for row y, whose token is then still in stage A.
  // A set is not latched again while its token is in stages A and B, which the
  // assertion below checks.
  logic             prepare_row_y;
  logic             prepare_load;
  logic [3:0]       prepare_smooth;
  logic [15:0]      prepare_mask;
  logic [1:0]       prepare_bypass;
  logic [1:0][63:0] prepare_neighbour;
  logic [3:0][15:0] prior_minus_high;
  logic [3:0][14:0] prior_low;
  logic [3:0]       smooth;
  logic [14:0]      low_mask;
  logic [63:0]      neighbour;

  // Finished rows of the last three bins, by bin number modulo 3
  logic [2:0][3:0][15:0] finished_x;
  logic [2:0][3:0][15:0] finished_y;
  logic [3:0][15:0]      finished;
  logic                  finish_x;
  logic                  finish_y;

  assign prepare_row_y     = ~phase[1];
  assign prepare_load      = (phase2 && stage_pass1[0]) || (phase0 && stage_pass1[1]);
  assign prepare_mask      = ~(16'hffff << prepare_smooth);
  assign prepare_bypass[0] = finish_x && ring_d == ring_a;
  assign prepare_bypass[1] = finish_y && ring_e == ring_b;

  always_ff @(posedge clk) begin
    if (phase1 || phase3) begin
      prepare_smooth <= set_smooth_shift[set_a];
    end
  end

  // The check begins after the first reset, since before it the registers hold
  // whatever the simulation started from
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && phase2 && stage_pass1[0]) begin
      assert (prepare_smooth === set_smooth_shift[set_a]);
    end
    if (reset_seen && !reset && phase0 && stage_pass1[1]) begin
      assert (prepare_smooth === set_smooth_shift[set_b]);
    end
  end

  always_comb begin
    if (bin_a < 9'd3) begin
      prepare_neighbour[0] = prior[3:0];
    end else if (prepare_bypass[0]) begin
      prepare_neighbour[0] = finished;
    end else begin
      prepare_neighbour[0] = finished_x[ring_a];
    end
    if (bin_b < 9'd3) begin
      prepare_neighbour[1] = prior[7:4];
    end else if (prepare_bypass[1]) begin
      prepare_neighbour[1] = finished;
    end else begin
      prepare_neighbour[1] = finished_y[ring_b];
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_load) begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] part;
        part = prior[prepare_row_y ? k + 4 : k];
        prior_minus_high[k] <= part + ~16'(signed'(part) >>> prepare_smooth);
        prior_low[k]        <= 15'(part & prepare_mask);
      end
      smooth    <= prepare_smooth;
      low_mask  <= prepare_mask[14:0];
      neighbour <= prepare_neighbour[prepare_row_y];
    end
  end

  // Smoothing: phase 3 row x of stage A, phase 1 row y of stage B.
  // P = W + ((F - W) >>> s) is formed as (W - (W >>> s) - 1) + (F >>> s) + 1 - borrow.
  logic             row_y;
  logic [3:0][15:0] smoothed;
  logic [63:0]      row_vector;

  assign row_y      = ~phase[1];
  assign row_vector = row_y ? data_b : input_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] high;
      logic        borrow;
      high        = 16'(signed'(neighbour[16*k +: 16]) >>> smooth);
      borrow      = (neighbour[16*k +: 15] & low_mask) < prior_low[k];
      smoothed[k] = 16'(({prior_minus_high[k], 1'b1} + {high, !borrow}) >> 1);
    end
  end

  // Row operands: z = c1 v1 + c2 v2 with c1, c2 the two columns and v1 = x, v2 = y
  always_comb begin
    row_operand_a[0] = smoothed[0];
    row_operand_a[1] = smoothed[1];
    row_operand_a[2] = smoothed[2];
    row_operand_a[3] = smoothed[3];
    row_operand_a[4] = smoothed[0];
    row_operand_a[5] = smoothed[1];
    row_operand_a[6] = smoothed[2];
    row_operand_a[7] = smoothed[3];
    row_operand_b[0] = row_vector[15:0];
    row_operand_b[1] = row_vector[31:16];
    row_operand_b[2] = row_vector[47:32];
    row_operand_b[3] = row_vector[63:48];
    row_operand_b[4] = row_vector[31:16];
    row_operand_b[5] = row_vector[15:0];
    row_operand_b[6] = row_vector[63:48];
    row_operand_b[7] = row_vector[47:32];
  end

  assign row_load = (phase3 && stage_pass1[0]) || (phase1 && stage_pass1[1]);

  // Smoothed rows wait for their update
  logic [2:0][63:0] smoothed_x;
  logic [2:0][63:0] smoothed_y;

  always_ff @(posedge clk) begin
    if (phase3 && stage_pass1[0]) begin
      smoothed_x[0] <= smoothed;
    end
    if (phase3 && stage_pass1[1]) begin
      smoothed_x[1] <= smoothed_x[0];
    end
    if (phase3 && stage_pass1[2]) begin
      smoothed_x[2] <= smoothed_x[1];
    end
    if (phase1 && stage_pass1[1]) begin
      smoothed_y[0] <= smoothed;
    end
    if (phase1 && stage_pass1[2]) begin
      smoothed_y[1] <= smoothed_y[0];
    end
    if (phase1 && stage_pass1[3]) begin
      smoothed_y[2] <= smoothed_y[1];
    end
  end

  // Outputs z_x (phase 3, stage B) and z_y (phase 1, stage C)
  logic signed [15:0] zx_re;
  logic signed [15:0] zx_im;
  logic signed [15:0] zy_re;
  logic signed [15:0] zy_im;

  always_ff @(posedge clk) begin
    if (phase3 && stage_pass1[1]) begin
      zx_re <= sum_re;
      zx_im <= sum_im;
    end
    if (phase1 && stage_pass1[2]) begin
      zy_re <= sum_re;
      zy_im <= sum_im;
    end
  end

  // Modulus error: phase 2 for z_x (stage C), phase 0 for z_y (stage D)
  logic signed [33:0] error_total;
  logic signed [18:0] error_wide;
  logic signed [15:0] error;
  logic [15:0]        radius;

  logic [33:0] error_square_re;
  logic [33:0] error_square_im;
  logic [33:0] error_radius;
  logic [33:0] error_save_sum;
  logic [33:0] error_save_carry;

  // Squares plus ~(R 2^15) plus one, the one entering as a low carry
  assign radius           = phase2 ? radius_c : radius_d;
  assign error_square_re  = 34'(signed'(product[0]));
  assign error_square_im  = 34'(signed'(product[1]));
  assign error_radius     = ~34'({radius, 15'b0});
  assign error_save_sum   = error_square_re ^ error_square_im ^ error_radius;
  assign error_save_carry = ((error_square_re & error_square_im) | (error_square_re & error_radius)
                          | (error_square_im & error_radius)) << 1;
  assign error_total      = 34'(({error_save_sum, 1'b1} + {error_save_carry, 1'b1}) >> 1);
  assign error_wide       = 19'(error_total >>> 15);

  always_comb begin
    if (error_wide[18:15] != {4{error_wide[18]}}) begin
      error = error_wide[18] ? 16'sh8000 : 16'sh7fff;
    end else begin
      error = error_wide[15:0];
    end
  end

  // Sums and differences of z: u = e (z.re s_re + z.im s_im) needs only
  // e (z.re + z.im) and e (z.re - z.im), each with a sign
  logic signed [15:0] error_z_re;
  logic signed [15:0] error_z_im;
  logic signed [16:0] z_sum;
  logic signed [16:0] z_difference;

  assign error_z_re   = phase2 ? zx_re : zy_re;
  assign error_z_im   = phase2 ? zx_im : zy_im;
  assign z_sum        = 17'(error_z_re) + 17'(error_z_im);
  assign z_difference = 17'(error_z_re) - 17'(error_z_im);

  // Squares in phases 3 and 1, error products in phases 2 and 0
  always_comb begin
    if (phase[0]) begin
      error_operand_a[0] = 17'(sum_re);
      error_operand_a[1] = 17'(sum_im);
      error_operand_b[0] = sum_re;
      error_operand_b[1] = sum_im;
    end else begin
      error_operand_a[0] = z_sum;
      error_operand_a[1] = z_difference;
      error_operand_b[0] = error;
      error_operand_b[1] = error;
    end
  end

  assign error_load = (phase3 && stage_pass1[1]) || (phase1 && stage_pass1[2])
                   || (phase2 && stage_pass1[2]) || (phase0 && stage_pass1[3]);

  // Phase quadrant from rho = z_x conj(csgn(z_y)), with the same sum and
  // difference of z_x in phase 2
  logic signed [17:0] rho_re;
  logic signed [17:0] rho_im;
  logic [1:0]         quadrant_d;
  logic [1:0]         quadrant_e;
  logic               rho_same_sign;
  logic signed [17:0] rho_term_re;
  logic signed [17:0] rho_term_im;

  assign rho_same_sign = (zy_re[15] == zy_im[15]);
  assign rho_term_re   = rho_same_sign ? 18'(z_sum) : 18'(z_difference);
  assign rho_term_im   = rho_same_sign ? 18'(z_difference) : 18'(z_sum);

  always_ff @(posedge clk) begin
    if (phase2 && stage_pass1[2]) begin
      rho_re <= zy_re[15] ? -rho_term_re : rho_term_re;
      rho_im <= !zy_im[15] ? -rho_term_im : rho_term_im;
    end
  end

  logic [17:0] magnitude_re;
  logic [17:0] magnitude_im;
  logic [1:0]  quadrant;

  assign magnitude_re = rho_re[17] ? -rho_re : rho_re;
  assign magnitude_im = rho_im[17] ? -rho_im : rho_im;

  always_comb begin
    if (magnitude_re >= magnitude_im) begin
      quadrant = rho_re[17] ? 2'd2 : 2'd0;
    end else begin
      quadrant = rho_im[17] ? 2'd3 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3 && stage_pass1[2]) begin
      quadrant_d <= quadrant;
    end
    if (phase3 && stage_pass1[3]) begin
      quadrant_e <= quadrant_d;
    end
  end

  // Chirp rho sums, reported with the chirp's end
  logic [31:0] rho_sum_re;
  logic [31:0] rho_sum_im;
  logic [31:0] rho_next_re;
  logic [31:0] rho_next_im;

  assign rho_next_re = rho_sum_re + (stage_pass1[2] ? 32'(rho_re) : 32'd0);
  assign rho_next_im = rho_sum_im + (stage_pass1[2] ? 32'(rho_im) : 32'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      rho_sum_re <= '0;
      rho_sum_im <= '0;
    end else if (phase3 && (stage_pass1[2] || event_c)) begin
      if (event_c) begin
        rho_sum_re <= '0;
        rho_sum_im <= '0;
      end else begin
        rho_sum_re <= rho_next_re;
        rho_sum_im <= rho_next_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
      stat_drop  <= 1'b0;
    end else begin
      stat_valid <= phase3 && event_c;
      stat_drop  <= phase3 && event_c && drop_c;
    end
    if (phase3 && event_c) begin
      stat_rho_re <= rho_next_re;
      stat_rho_im <= rho_next_im;
    end
  end

  // Update terms floor(u / 2^(16 + mu)) for both columns, phase 1 row x,
  // phase 3 row y. With A = e (z.re + z.im) and B = e (z.re - z.im), u.re is +-A for
  // equal input signs and +-B otherwise, u.im the other one, and
  // floor(-X / 2^16) = ~floor((X - 1) / 2^16).
  logic [1:0][16:0] product_high;
  logic [1:0][16:0] product_high_minus;
  logic [3:0][16:0] update;
  logic [3:0][16:0] update_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [31:0] word;
      word                  = product[i];
      product_high[i]       = 17'(signed'(word) >>> 16);
      product_high_minus[i] = product_high[i] - 17'(word[15:0] == 16'd0);
    end
    for (int c = 0; c < 2; c++) begin
      logic negative_re;
      logic negative_im;
      logic same_sign;
      negative_re = sign_d[2*c];
      negative_im = sign_d[2*c+1];
      same_sign   = (negative_re == negative_im);
      if (negative_re) begin
        update_next[2*c] = ~product_high_minus[same_sign ? 0 : 1];
      end else begin
        update_next[2*c] = product_high[same_sign ? 0 : 1];
      end
      if (!negative_im) begin
        update_next[2*c+1] = ~product_high_minus[same_sign ? 1 : 0];
      end else begin
        update_next[2*c+1] = product_high[same_sign ? 1 : 0];
      end
      update_next[2*c]   = 17'(signed'(update_next[2*c]) >>> step_shift_d);
      update_next[2*c+1] = 17'(signed'(update_next[2*c+1]) >>> step_shift_d);
    end
  end

  always_ff @(posedge clk) begin
    if ((phase1 || phase3) && stage_pass1[3]) begin
      update <= update_next;
    end
  end

  // Finished coefficients: phase 2 row x (stage D), phase 0 row y (stage E)
  logic [63:0] base_row;

  assign base_row = phase2 ? smoothed_x[2] : smoothed_y[2];
  assign finish_x = phase2 && stage_pass1[3];
  assign finish_y = phase0 && stage_pass1[4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [17:0] difference;
      difference = 18'(signed'(base_row[16*k +: 16])) - 18'(signed'(update[k]));
      if (difference[17:15] != {3{difference[17]}}) begin
        finished[k] = difference[17] ? 16'h8000 : 16'h7fff;
      end else begin
        finished[k] = difference[15:0];
      end
    end
    if (!phase2) begin
      finished[0][0] = 1'b0;
      finished[1][0] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_x) begin
      finished_x[ring_d] <= finished;
    end
    if (finish_y) begin
      finished_y[ring_e] <= finished;
    end
  end

  // Write-back in phase 1 of stage E with the quadrant in bit 0 of w_yx
  logic [3:0][15:0] written_y;

  always_comb begin
    written_y = finished_y[ring_e];
    written_y[0][0] = quadrant_e[0];
    written_y[1][0] = quadrant_e[1];
  end

  assign write_request = phase1 && stage_pass1[4];
  assign write_bin     = bin_e;
  assign write_data    = {written_y, finished_x[ring_e]};

endmodule
