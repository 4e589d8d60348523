// Channel partition of Hank-PDC: adapts a 2 x 2 polarization rotation per range
// bin (pass 1) while it combines the previous chirp with its final coefficients
// and the chirp weights (pass 2). Both passes share one coefficient read and
// the multiplier bank on a fixed four-cycle slot schedule, so the channel takes
// one bin and emits one combined bin a slot. Every port is registered here.
module hank_channel #(
  parameter int MULTIPLIERS = 10,
  parameter int SCAN_CHAINS = 5
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   in_valid,
  input  logic [63:0]            in_data,
  input  logic [15:0]            in_radius,
  input  logic                   in_last,
  output logic                   in_credit,
  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic                   out_last,
  input  logic                   out_hold,
  output logic                   stat_valid,
  output logic                   stat_drop,
  output logic [31:0]            stat_rho_re,
  output logic [31:0]            stat_rho_im,
  input  logic [15:0]            par_weight_x,
  input  logic [15:0]            par_weight_y,
  input  logic [3:0]             par_step_shift,
  input  logic [3:0]             par_smooth_shift,
  input  logic                   ctl_enable,
  input  logic                   ctl_flush,
  input  logic                   ctl_abort,
  output logic [2:0]             sts_state,
  output logic                   sts_idle,
  output logic                   sts_length_error,
  input  logic                   scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The four-cycle slot schedule is the only one built
  initial assert (MULTIPLIERS == 10);

  assign scan_out = '0;

  // Input registers at the pins
  logic        reset_n_pin;
  logic        reset;
  logic        in_valid_pin;
  logic [63:0] in_data_pin;
  logic [15:0] in_radius_pin;
  logic        in_last_pin;
  logic        out_hold_pin;
  logic [15:0] weight_x_pin;
  logic [15:0] weight_y_pin;
  logic [3:0]  step_shift_pin;
  logic [3:0]  smooth_shift_pin;
  logic        enable_pin;
  logic        flush_pin;
  logic        abort_pin;

  always_ff @(posedge clk_core) begin
    reset_n_pin      <= rst_core_n;
    in_valid_pin     <= in_valid;
    in_last_pin      <= in_last;
    out_hold_pin     <= out_hold;
    weight_x_pin     <= par_weight_x;
    weight_y_pin     <= par_weight_y;
    step_shift_pin   <= par_step_shift;
    smooth_shift_pin <= par_smooth_shift;
    enable_pin       <= ctl_enable;
    flush_pin        <= ctl_flush;
    abort_pin        <= ctl_abort;
  end

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      in_data_pin   <= in_data;
      in_radius_pin <= in_radius;
    end
  end

  assign reset = ~reset_n_pin;

  // Input FIFO
  logic        fifo_empty;
  logic [63:0] head_data;
  logic [15:0] head_radius;
  logic        head_last;
  logic        head_discard;
  logic        input_active;
  logic        pop;

  input_fifo u_input_fifo (
    .clk          (clk_core),
    .reset        (reset),
    .write        (in_valid_pin),
    .write_data   (in_data_pin),
    .write_radius (in_radius_pin),
    .write_last   (in_last_pin),
    .abort        (abort_pin),
    .pop          (pop),
    .empty        (fifo_empty),
    .head_data    (head_data),
    .head_radius  (head_radius),
    .head_last    (head_last),
    .head_discard (head_discard),
    .input_active (input_active)
  );

  // Sequencer and slot pipeline
  logic [2:0]      state;
  logic            power_on;
  logic [1:0]      phase;
  logic [1:0]      loop_phase;
  logic            issue_data;
  logic            parameter_load;
  logic            parameter_index;
  logic            length_error;
  logic            init_write;
  logic [7:0]      init_address;
  logic            read_request;
  logic [8:0]      read_bin;
  logic [4:0]      stage_pass1;
  logic [3:1]      stage_pass2;
  logic            read_valid;
  logic            event_c;
  logic            drop_c;
  logic [8:0]      bin_a;
  logic [8:0]      bin_b;
  logic [8:0]      bin_d;
  logic [8:0]      bin_e;
  logic [1:0]      ring_a;
  logic [1:0]      ring_b;
  logic [1:0]      ring_d;
  logic [1:0]      ring_e;
  logic            set_a;
  logic            set_b;
  logic            half_a;
  logic            half_b;
  logic [3:0]      step_shift_d;
  logic [1:0][15:0] set_weight_x;
  logic [1:0][15:0] set_weight_y;
  logic [1:0][3:0]  set_step_shift;
  logic [1:0][3:0]  set_smooth_shift;

  channel_sequencer u_channel_sequencer (
    .clk              (clk_core),
    .reset            (reset),
    .enable           (enable_pin),
    .flush_command    (flush_pin),
    .hold             (out_hold_pin),
    .fifo_empty       (fifo_empty),
    .head_last        (head_last),
    .head_discard     (head_discard),
    .input_active     (input_active),
    .beat_arriving    (in_valid_pin),
    .set_step_shift   (set_step_shift),
    .state            (state),
    .power_on         (power_on),
    .phase            (phase),
    .loop_phase       (loop_phase),
    .pop              (pop),
    .issue_data       (issue_data),
    .parameter_load   (parameter_load),
    .parameter_index  (parameter_index),
    .length_error     (length_error),
    .init_write       (init_write),
    .init_address     (init_address),
    .read_request     (read_request),
    .read_bin         (read_bin),
    .stage_pass1      (stage_pass1),
    .stage_pass2      (stage_pass2),
    .read_valid       (read_valid),
    .event_c          (event_c),
    .drop_c           (drop_c),
    .bin_a            (bin_a),
    .bin_b            (bin_b),
    .bin_d            (bin_d),
    .bin_e            (bin_e),
    .ring_a         (ring_a),
    .ring_b         (ring_b),
    .ring_d         (ring_d),
    .ring_e         (ring_e),
    .set_a            (set_a),
    .set_b            (set_b),
    .half_a           (half_a),
    .half_b           (half_b),
    .step_shift_d     (step_shift_d)
  );

  parameter_sets u_parameter_sets (
    .clk              (clk_core),
    .load             (parameter_load),
    .load_index       (parameter_index),
    .weight_x         (weight_x_pin),
    .weight_y         (weight_y_pin),
    .step_shift       (step_shift_pin),
    .smooth_shift     (smooth_shift_pin),
    .set_weight_x     (set_weight_x),
    .set_weight_y     (set_weight_y),
    .set_step_shift   (set_step_shift),
    .set_smooth_shift (set_smooth_shift)
  );

  // Memories
  logic [127:0] coefficient_data;
  logic [127:0] coefficient;
  logic         write_request;
  logic [8:0]   write_bin;
  logic [127:0] write_data;
  logic [63:0]  input_data;
  logic         spectra_read;
  logic         spectra_half;
  logic [8:0]   spectra_bin;
  logic [63:0]  spectra_data;

  coefficient_store u_coefficient_store (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .power_on      (power_on),
    .init_write    (init_write),
    .init_address  (init_address),
    .read_request  (read_request),
    .read_bin      (read_bin),
    .write_request (write_request),
    .write_bin     (write_bin),
    .write_data    (write_data),
    .read_data     (coefficient_data)
  );

  spectra_store u_spectra_store (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .power_on      (power_on),
    .write_request ((phase == 2'd0) && stage_pass1[0]),
    .write_half    (half_a),
    .write_bin     (bin_a),
    .write_data    (input_data),
    .read_request  (spectra_read),
    .read_half     (spectra_half),
    .read_bin      (spectra_bin),
    .read_data     (spectra_data)
  );

  // Multipliers and the shared complex sum
  logic                          row_load;
  logic [7:0][15:0]              row_operand_a;
  logic [7:0][15:0]              row_operand_b;
  logic                          combine_load;
  logic [7:0][15:0]              combine_operand_a;
  logic [7:0][15:0]              combine_operand_b;
  logic                          error_load;
  logic [1:0][16:0]              error_operand_a;
  logic [1:0][15:0]              error_operand_b;
  logic [MULTIPLIERS-1:0][31:0]  product;
  logic                          sum_load;
  logic signed [15:0]            sum_re;
  logic signed [15:0]            sum_im;

  multiplier_bank #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_multiplier_bank (
    .clk               (clk_core),
    .phase_odd         (phase[0]),
    .row_load          (row_load),
    .combine_load      (combine_load),
    .error_load        (error_load),
    .row_operand_a     (row_operand_a),
    .row_operand_b     (row_operand_b),
    .combine_operand_a (combine_operand_a),
    .combine_operand_b (combine_operand_b),
    .error_operand_a   (error_operand_a),
    .error_operand_b   (error_operand_b),
    .product           (product)
  );

  // z_x in phase 3, z_y in phase 1, combined output in phase 2
  assign sum_load = ((phase == 2'd2) && stage_pass1[1]) || ((phase == 2'd0) && stage_pass1[2])
                 || ((phase == 2'd1) && stage_pass2[3]);

  apply_sum u_apply_sum (
    .clk       (clk_core),
    .load      (sum_load),
    .product   (product[7:0]),
    .result_re (sum_re),
    .result_im (sum_im)
  );

  // Pass 1
  adaptation_loop u_adaptation_loop (
    .clk              (clk_core),
    .reset            (reset),
    .clear            (init_write),
    .phase            (loop_phase),
    .issue_data       (issue_data),
    .head_data        (head_data),
    .head_radius      (head_radius),
    .stage_pass1      (stage_pass1),
    .read_valid       (read_valid),
    .event_c          (event_c),
    .drop_c           (drop_c),
    .bin_a            (bin_a),
    .bin_b            (bin_b),
    .bin_e            (bin_e),
    .ring_a         (ring_a),
    .ring_b         (ring_b),
    .ring_d         (ring_d),
    .ring_e         (ring_e),
    .set_a            (set_a),
    .set_b            (set_b),
    .step_shift_d     (step_shift_d),
    .set_smooth_shift (set_smooth_shift),
    .coefficient_data (coefficient_data),
    .product          (product[9:8]),
    .sum_re           (sum_re),
    .sum_im           (sum_im),
    .coefficient      (coefficient),
    .input_data       (input_data),
    .row_load         (row_load),
    .row_operand_a    (row_operand_a),
    .row_operand_b    (row_operand_b),
    .error_load       (error_load),
    .error_operand_a  (error_operand_a),
    .error_operand_b  (error_operand_b),
    .write_request    (write_request),
    .write_bin        (write_bin),
    .write_data       (write_data),
    .stat_valid       (stat_valid),
    .stat_drop        (stat_drop),
    .stat_rho_re      (stat_rho_re),
    .stat_rho_im      (stat_rho_im)
  );

  // Pass 2
  combining_pass u_combining_pass (
    .clk               (clk_core),
    .reset             (reset),
    .phase             (phase),
    .stage_pass2       (stage_pass2),
    .bin_b             (bin_b),
    .bin_d             (bin_d),
    .set_b             (set_b),
    .half_b            (half_b),
    .set_weight_x      (set_weight_x),
    .set_weight_y      (set_weight_y),
    .coefficient       (coefficient),
    .spectra_data      (spectra_data),
    .product           (product[7:0]),
    .sum_re            (sum_re),
    .sum_im            (sum_im),
    .spectra_read      (spectra_read),
    .spectra_half      (spectra_half),
    .spectra_bin       (spectra_bin),
    .combine_load      (combine_load),
    .combine_operand_a (combine_operand_a),
    .combine_operand_b (combine_operand_b),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last)
  );

  // Status and credit registers at the pins
  always_ff @(posedge clk_core) begin
    if (reset) begin
      in_credit        <= 1'b0;
      sts_state        <= 3'd0;
      sts_idle         <= 1'b1;
      sts_length_error <= 1'b0;
    end else begin
      in_credit        <= pop;
      sts_state        <= state;
      sts_idle         <= (state == 3'd0);
      sts_length_error <= length_error;
    end
  end

endmodule
