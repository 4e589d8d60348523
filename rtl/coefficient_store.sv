// Coefficient entries of the 512 bins in two banks, even bins in bank 0.
// INIT writes the identity into both banks at once. A read returns the entry
// two cycles after its request, and the write-back of pass 1 arrives late in
// the slot, so reads and writes never meet on one bank.
module coefficient_store (
  input  logic         clk,
  input  logic        reset,
  input  logic         scan_en,
  input  logic         power_on,
  input  logic         init_write,
  input  logic [7:0]   init_address,
  input  logic         read_request,
  input  logic [8:0]   read_bin,
  input  logic         write_request,
  input  logic [8:0]   write_bin,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Identity with phase quadrant 0: w_xx = w_yy = 1.0 in Q2.14
  localparam logic [127:0] Identity = {16'h0000, 16'h4000, 64'h0, 16'h0000, 16'h4000};

  logic [1:0]         bank_read;
  logic [1:0]         bank_write;
  logic [1:0]         bank_access;
  logic [1:0][7:0]    bank_address;
  logic [1:0][127:0]  bank_read_data;
  logic [127:0]       bank_write_data;
  logic               read_bank_delay1;
  logic               read_bank_delay2;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_read[k]    = read_request & (read_bin[0] == 1'(k));
      bank_write[k]   = init_write | (write_request & (write_bin[0] == 1'(k)));
      bank_access[k]  = bank_read[k] | bank_write[k];
      bank_address[k] = init_write ? init_address : (bank_write[k] ? write_bin[8:1] : read_bin[8:1]);
    end
  end

  assign bank_write_data = init_write ? Identity : write_data;

  sram_256x128 u_coef_bank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x128 u_coef_bank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  // Read data select follows the request by two edges
  always_ff @(posedge clk) begin
    read_bank_delay1 <= read_bin[0];
    read_bank_delay2 <= read_bank_delay1;
  end

  assign read_data = bank_read_data[read_bank_delay2];

  // No bank may see a read and a write in one cycle. The check begins after the
  // first reset, since before it the registers hold whatever the simulation
  // started from; case equality keeps unknown requests from firing it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(bank_read[0] === 1'b1 && bank_write[0] === 1'b1));
      assert (!(bank_read[1] === 1'b1 && bank_write[1] === 1'b1));
    end
  end

endmodule
