// Two chirp parameter sets, selected by the parity tag of a run
module parameter_sets (
  input  logic             clk,
  input  logic             load,
  input  logic             load_index,
  input  logic [15:0]      weight_x,
  input  logic [15:0]      weight_y,
  input  logic [3:0]       step_shift,
  input  logic [3:0]       smooth_shift,
  output logic [1:0][15:0] set_weight_x,
  output logic [1:0][15:0] set_weight_y,
  output logic [1:0][3:0]  set_step_shift,
  output logic [1:0][3:0]  set_smooth_shift
);

  always_ff @(posedge clk) begin
    if (load) begin
      set_weight_x[load_index]     <= weight_x;
      set_weight_y[load_index]     <= weight_y;
      set_step_shift[load_index]   <= step_shift;
      set_smooth_shift[load_index] <= smooth_shift;
    end
  end

endmodule
