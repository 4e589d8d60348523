// Settings and command toggles taken from clk_cfg into clk_core
module config_transfer (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        cfg_reset_n,

  input  logic [3:0]  control_enable,
  input  logic [3:0]  step_shift,
  input  logic [3:0]  smooth_shift,
  input  logic [8:0]  noise_first,
  input  logic [8:0]  noise_last,
  input  logic [23:0] flush_timeout,
  input  logic [3:0]  flush_toggle,
  input  logic [3:0]  abort_toggle,

  output logic [3:0]  core_enable,
  output logic [3:0]  core_step_shift,
  output logic [3:0]  core_smooth_shift,
  output logic [8:0]  core_noise_first,
  output logic [8:0]  core_noise_last,
  output logic [23:0] core_flush_timeout,
  output logic [3:0]  command_flush,
  output logic [3:0]  command_abort
);

  logic       cfg_in_reset_q;
  logic       either_reset;
  logic [7:0] toggle_q;
  logic [7:0] copy_q;
  logic [7:0] fire;

  // settings
  always_ff @(posedge clk) begin
    core_enable        <= control_enable;
    core_step_shift    <= step_shift;
    core_smooth_shift  <= smooth_shift;
    core_noise_first   <= noise_first;
    core_noise_last    <= noise_last;
    core_flush_timeout <= flush_timeout;
  end

  // commands
  always_ff @(posedge clk) begin
    cfg_in_reset_q <= ~cfg_reset_n;
  end

  // The copy is held at 0 while either reset is asserted, so that a reset of
  // one domain alone never leaves toggle and copy apart.
  assign either_reset = ~core_reset_n | cfg_in_reset_q;
  assign fire         = (toggle_q ^ copy_q) & {8{~either_reset}};

  always_ff @(posedge clk) begin
    if (either_reset) begin
      toggle_q <= 8'd0;
      copy_q   <= 8'd0;
    end else begin
      toggle_q <= {abort_toggle, flush_toggle};
      copy_q   <= copy_q ^ fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_flush <= 4'd0;
      command_abort <= 4'd0;
    end else begin
      command_flush <= fire[3:0];
      command_abort <= fire[7:4];
    end
  end

endmodule
