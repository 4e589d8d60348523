// Input link: pin flops, a 2-entry skid buffer and a registered tready.
// The pin stage always empties into the skid on the next edge, so tready is
// raised only when the skid can still take both the beat in the pin stage and
// one more. A new chirp is taken only while the channel is open; a chirp in
// progress goes on through its tlast while the channel runs or drains.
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

  logic [64:0] entry_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;

  logic        accept;
  logic        in_chirp_next;
  logic [1:0]  count_next;
  logic [1:0]  occupancy_next;

  assign accept = s_tvalid & tready_q;
  assign s_tready = tready_q;

  // pin stage
  always_ff @(posedge clk) begin
    if (accept) begin
      pin_data_q <= s_tdata;
      pin_last_q <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
    end else if (pin_valid_q | accept) begin
      pin_valid_q <= accept;
    end
  end

  // chirp in progress at the link
  assign in_chirp_next = accept ? ~s_tlast : in_chirp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_chirp_q <= 1'b0;
    end else if (accept) begin
      in_chirp_q <= in_chirp_next;
    end
  end

  // skid buffer
  always_ff @(posedge clk) begin
    if (pin_valid_q) begin
      entry_q[write_pointer_q] <= {pin_last_q, pin_data_q};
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
  assign head_data  = entry_q[read_pointer_q][63:0];
  assign head_last  = entry_q[read_pointer_q][64];

  // ready for the next cycle
  assign occupancy_next = count_next + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (open | (running & in_chirp_next)) & (occupancy_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chirp_started <= 1'b0;
    end else if (accept | chirp_started) begin
      chirp_started <= accept & ~in_chirp_q;
    end
  end

endmodule
