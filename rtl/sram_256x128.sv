// 256x128 single-port SRAM with registered inputs beside the macro
module sram_256x128 (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           power_on,
  input  logic           access,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic           enable_q;
  logic           macro_enable;
  logic           write_q;
  logic [7:0]     address_q;
  logic [127:0] write_data_q;

  // Disabled when the channel is off
  always_ff @(posedge clk) begin
    enable_q <= access & power_on;
    write_q  <= write;
  end

  // The input flops are scan flops, which load the chain in shift, so the
  // enable is gated after its flop to keep the macro idle for the whole load
  assign macro_enable = enable_q & ~scan_en;

  always_ff @(posedge clk) begin
    if (access) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (access & write) begin
      write_data_q <= write_data;
    end
  end

  // No access while the channel is powered down. The check begins after the
  // first reset, since before it the registers hold whatever the simulation
  // started from.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && !power_on) begin
      assert (!access);
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
