// Input link: pin flops, a 2-entry skid buffer and a registered tready.
// Every link input goes straight into a flop beside its pin, because the
// source leaves only 35% of the period. tready is therefore decided from
// registered state alone, counting a beat that may be arriving in the same
// cycle. While the channel is closed but still takes the chirp in progress,
// tready is raised only every other cycle, so that the tlast of the last
// accepted beat is always known before the next one is allowed.
module stream_ingress (
  input  logic        clk,
  input  logic        reset_n,

  // link pins
  input  logic [63:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,

  // channel takes new chirps, or goes on with the chirp in progress
  input  logic        open,
  input  logic        running,

  // head of the skid buffer
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        head_pop,

  // first beat of a chirp taken
  output logic        chirp_started
);

  logic        tready_q;
  logic        pin_valid_q;
  logic [63:0] pin_data_q;
  logic        pin_last_q;
  logic        in_chirp_q;

  logic [64:0] entry_n_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;

  logic        in_chirp_next;
  logic [1:0]  count_next;
  logic [2:0]  occupancy_worst;

  assign s_tready = tready_q;

  // pin stage
  always_ff @(posedge clk) begin
    pin_data_q <= s_tdata;
    pin_last_q <= s_tlast;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= s_tvalid & tready_q;
    end
  end

  // chirp in progress, up to the beat in the pin stage
  assign in_chirp_next = pin_valid_q ? ~pin_last_q : in_chirp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_chirp_q <= 1'b0;
    end else if (pin_valid_q) begin
      in_chirp_q <= in_chirp_next;
    end
  end

  // Skid buffer. The entries hold the beat in complement, so that they take
  // the inverted outputs of the mapped pin flops without an inverter.
  always_ff @(posedge clk) begin
    if (pin_valid_q) begin
      entry_n_q[write_pointer_q] <= ~{pin_last_q, pin_data_q};
    end
  end

  assign count_next = count_q + {1'b0, pin_valid_q} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
    end else if (pin_valid_q | head_pop) begin
      write_pointer_q <= write_pointer_q ^ pin_valid_q;
      read_pointer_q  <= read_pointer_q ^ head_pop;
      count_q         <= count_next;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data  = ~entry_n_q[read_pointer_q][63:0];
  assign head_last  = ~entry_n_q[read_pointer_q][64];

  // ready for the next cycle, counting a beat that may arrive now
  assign occupancy_worst = {1'b0, count_next} + {2'b00, tready_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (open | (running & in_chirp_next & ~tready_q)) & (occupancy_worst <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chirp_started <= 1'b0;
    end else if (pin_valid_q | chirp_started) begin
      chirp_started <= pin_valid_q & ~in_chirp_q;
    end
  end

endmodule
