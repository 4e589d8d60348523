// Output link: a 2-entry skid buffer in front of the pin flops.
// The reorder may push whenever the skid holds fewer than two beats, so no
// combinational path runs from m_axis_out_tready back into the reorder.
module stream_egress (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic [1:0]  beat_dest,
  output logic        beat_space,

  output logic [63:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  output logic [1:0]  m_tdest,
  input  logic        m_tready
);

  logic [66:0] entry_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic        push;
  logic        pop;

  assign beat_space = count_q != 2'd2;
  assign push       = beat_valid & beat_space;
  assign pop        = (count_q != 2'd0) & (~m_tvalid | m_tready);

  // skid buffer
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= {beat_dest, beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
    end else if (push | pop) begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ pop;
      count_q         <= count_q + 2'(push) - 2'(pop);
    end
  end

  // pin flops, with the beat's control fields reset so that they are never unknown
  always_ff @(posedge clk) begin
    if (pop) begin
      m_tdata <= entry_q[read_pointer_q][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_tdest <= 2'd0;
      m_tlast <= 1'b0;
    end else if (pop) begin
      {m_tdest, m_tlast} <= entry_q[read_pointer_q][66:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_tvalid <= 1'b0;
    end else if (pop | m_tready) begin
      m_tvalid <= pop;
    end
  end

endmodule
