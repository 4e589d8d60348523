// clk_core side of register reads and of the sticky length errors
module register_readout (
  input  logic             clk,
  input  logic             core_reset_n,

  input  logic             read_request,
  input  logic [9:0]       read_address,
  output logic [31:0]      core_read_data,

  output logic [2:0]       channel_read_offset,
  input  logic [3:0][31:0] channel_read_data,

  input  logic [3:0][2:0]  state,
  input  logic [3:0]       idle,
  input  logic [3:0]       length_error,
  output logic [3:0]       length_error_set
);

  localparam logic [9:0] ADDRESS_STATUS = 10'h003;

  logic        request_q;
  logic [9:0]  address_q;
  logic [31:0] status_q;
  logic [3:0]  length_error_q;

  always_ff @(posedge clk) begin
    request_q <= read_request;
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      address_q <= read_address;
    end
  end

  assign channel_read_offset = address_q[2:0];

  always_ff @(posedge clk) begin
    if (request_q) begin
      status_q <= {12'd0, idle, 3'd0, ~core_reset_n, state[3], state[2], state[1], state[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (request_q) begin
      core_read_data <= (address_q == ADDRESS_STATUS) ? status_q : channel_read_data[address_q[4:3]];
    end
  end

  // Each error pulse is stretched to two clk_core cycles so that exactly one
  // clk_cfg edge is certain to see it.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      length_error_q   <= 4'd0;
      length_error_set <= 4'd0;
    end else begin
      length_error_q   <= length_error;
      length_error_set <= length_error | length_error_q;
    end
  end

endmodule
