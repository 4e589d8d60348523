// Eight-bin input FIFO on credits, with the input side of ABORT.
// Every entry keeps a discard flag and a flag that marks it as part of the
// chirp still arriving. An ABORT while a chirp is arriving sets the discard
// flag on that chirp's entries and on its later beats through its tlast.
module input_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic [15:0] write_radius,
  input  logic        write_last,
  input  logic        abort,
  input  logic        pop,
  output logic        empty,
  output logic [63:0] head_data,
  output logic [15:0] head_radius,
  output logic        head_last,
  output logic        head_discard,
  output logic        input_active
);

  localparam int Depth = 8;

  logic [Depth-1:0][63:0] entry_data;
  logic [Depth-1:0][15:0] entry_radius;
  logic [Depth-1:0]       entry_last;
  logic [Depth-1:0]       entry_discard;
  logic [Depth-1:0]       entry_current;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [3:0]             count;
  logic                   input_discarding;
  logic                   abort_active;

  // An ABORT acts only when a beat of the arriving chirp has been taken
  assign abort_active = abort & input_active;

  // Pointers and arrival state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer     <= '0;
      write_pointer    <= '0;
      count            <= '0;
      input_active     <= 1'b0;
      input_discarding <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b0, write} - {3'b0, pop};
      if (write) begin
        input_active <= ~write_last;
      end
      if (write & write_last) begin
        input_discarding <= 1'b0;
      end else if (abort_active) begin
        input_discarding <= 1'b1;
      end
    end
  end

  // Entry payload
  always_ff @(posedge clk) begin
    if (write) begin
      entry_data[write_pointer]   <= write_data;
      entry_radius[write_pointer] <= write_radius;
      entry_last[write_pointer]   <= write_last;
    end
  end

  // Entry flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (write && write_pointer == 3'(i)) begin
        entry_discard[i] <= input_discarding | abort_active;
        entry_current[i] <= ~write_last;
      end else begin
        if (abort_active && entry_current[i]) begin
          entry_discard[i] <= 1'b1;
        end
        if (write && write_last) begin
          entry_current[i] <= 1'b0;
        end
      end
    end
  end

  assign empty        = (count == 4'd0);
  assign head_data    = entry_data[read_pointer];
  assign head_radius  = entry_radius[read_pointer];
  assign head_last    = entry_last[read_pointer];
  assign head_discard = entry_discard[read_pointer];

endmodule
