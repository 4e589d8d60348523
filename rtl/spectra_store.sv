// Ping-pong spectra buffer of half A (a0, a1) and half B (b0, b1), each split
// into bins 0-255 and 256-511. Pass 1 writes its chirp into one half while
// pass 2 reads the buffered chirp from the other.
module spectra_store (
  input  logic        clk,
  input  logic       reset,
  input  logic        scan_en,
  input  logic        power_on,
  input  logic        write_request,
  input  logic        write_half,
  input  logic [8:0]  write_bin,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic        read_half,
  input  logic [8:0]  read_bin,
  output logic [63:0] read_data
);

  logic [3:0]       memory_read;
  logic [3:0]       memory_write;
  logic [3:0][7:0]  memory_address;
  logic [3:0][63:0] memory_read_data;
  logic [1:0]       read_select_delay1;
  logic [1:0]       read_select_delay2;

  // Memory k is half k[1], bins 256 k[0] and up
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      memory_write[k]   = write_request & ({write_half, write_bin[8]} == 2'(k));
      memory_read[k]    = read_request & ({read_half, read_bin[8]} == 2'(k));
      memory_address[k] = memory_write[k] ? write_bin[7:0] : read_bin[7:0];
    end
  end

  sram_256x64 u_spectra_a0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (memory_read[0] | memory_write[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_data),
    .read_data  (memory_read_data[0])
  );

  sram_256x64 u_spectra_a1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (memory_read[1] | memory_write[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_data),
    .read_data  (memory_read_data[1])
  );

  sram_256x64 u_spectra_b0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (memory_read[2] | memory_write[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (write_data),
    .read_data  (memory_read_data[2])
  );

  sram_256x64 u_spectra_b1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .power_on   (power_on),
    .access     (memory_read[3] | memory_write[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (write_data),
    .read_data  (memory_read_data[3])
  );

  always_ff @(posedge clk) begin
    read_select_delay1 <= {read_half, read_bin[8]};
    read_select_delay2 <= read_select_delay1;
  end

  assign read_data = memory_read_data[read_select_delay2];

endmodule
