// Output reorder into whole per-channel spectra.
// Each channel gathers 8 bins into a 256-bit word and writes it to its own
// ping-pong half (words 64c to 64c+63 of reorder_ram0 or reorder_ram1),
// switching half at its own spectrum end. Complete spectra are queued in the
// order they complete and read out one word every 4 cycles, 4 beats a word.
// Reads win the SRAM, and a write that meets a read of its SRAM moves to a
// one-word buffer so that no gathered word waits longer than 4 cycles.
module output_reorder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // combined bins
  input  logic [3:0]       spectrum_valid,
  input  logic [3:0][31:0] spectrum_data,
  input  logic [3:0]       spectrum_last,
  output logic [3:0]       spectrum_hold,

  // beats towards the egress
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  output logic [1:0]       beat_dest,
  input  logic             beat_space
);

  // bins of a spectrum still expected when out_hold is raised
  localparam logic [8:0] HOLD_LEAD_BINS = 9'd16;
  localparam logic [8:0] HOLD_FROM_BIN  = 9'(10'd512 - 10'(HOLD_LEAD_BINS));

  // gather
  logic [3:0][8:0]       bin_count_q;
  logic [3:0][7:0][31:0] gather_q;
  logic [3:0]            pending_q;
  logic [3:0][5:0]       pending_word_q;
  logic [3:0]            pending_half_q;
  logic [3:0]            fill_half_q;
  logic [3:0][1:0]       occupied_q;
  logic [3:0]            spectrum_end;
  logic [3:0]            word_done;

  // arbitration
  logic                  read_issue;
  logic                  read_ram;
  logic [3:0]            write_gather;
  logic                  write_buffer;
  logic [3:0]            move_gather;
  logic                  write_go;
  logic                  write_half;
  logic [7:0]            write_address;
  logic [255:0]          write_data;

  logic                  buffer_valid_q;
  logic                  buffer_half_q;
  logic [7:0]            buffer_address_q;
  logic [255:0]          buffer_data_q;

  // queue of complete spectra
  logic [2:0]            queue_q [8];
  logic [2:0]            head_entry;
  logic [2:0]            queue_head_q;
  logic [2:0]            queue_tail_q;
  logic [3:0]            queue_count_q;
  logic [1:0]            head_channel;
  logic                  head_half;
  logic                  spectrum_read;
  logic [2:0]            push_slot;
  logic [2:0]            pushes;
  logic [3:0][2:0]       slot_of;

  // read-out
  logic [5:0]            read_word_q;
  logic [7:0]            read_address;
  logic [1:0]            read_gap_q;
  logic                  read_stage1_q;
  logic                  read_stage2_q;
  logic                  read_ram_stage1_q;
  logic                  read_ram_stage2_q;
  logic [255:0]          read_data0;
  logic [255:0]          read_data1;
  logic                  capture;
  logic                  beat_move;
  logic [255:0]          word_q;
  logic [2:0]            beats_left_q;
  logic [1:0]            beat_index_q;
  logic                  word_last_q;
  logic [1:0]            word_channel_q;

  for (genvar c = 0; c < 4; c++) begin : g_gather

    assign spectrum_end[c] = spectrum_valid[c] & spectrum_last[c];
    assign word_done[c]    = spectrum_valid[c] & (spectrum_last[c] | (bin_count_q[c][2:0] == 3'd7));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bin_count_q[c] <= 9'd0;
      end else if (spectrum_valid[c]) begin
        bin_count_q[c] <= spectrum_last[c] ? 9'd0 : bin_count_q[c] + 9'd1;
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (spectrum_valid[c] & (bin_count_q[c][2:0] == 3'(s))) begin
          gather_q[c][s] <= spectrum_data[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q[c] <= 1'b0;
      end else if (word_done[c] | write_gather[c] | move_gather[c]) begin
        pending_q[c] <= word_done[c];
      end
    end

    always_ff @(posedge clk) begin
      if (word_done[c]) begin
        pending_word_q[c] <= bin_count_q[c][8:3];
        pending_half_q[c] <= fill_half_q[c];
      end
    end

    // ping-pong per channel
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_half_q[c] <= 1'b0;
      end else if (spectrum_end[c]) begin
        fill_half_q[c] <= ~fill_half_q[c];
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic read_done;

      assign read_done = spectrum_read & (head_channel == 2'(c)) & (head_half == 1'(h));

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          occupied_q[c][h] <= 1'b0;
        end else if ((spectrum_end[c] & (fill_half_q[c] == 1'(h))) | read_done) begin
          occupied_q[c][h] <= ~read_done;
        end
      end
    end

    // hold the channel before it reaches a half that is still being read
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        spectrum_hold[c] <= 1'b0;
      end else begin
        spectrum_hold[c] <= occupied_q[c][fill_half_q[c]]
                          | (occupied_q[c][~fill_half_q[c]] & (bin_count_q[c] >= HOLD_FROM_BIN));
      end
    end

  end

  // One word a cycle goes through the write port. In a read cycle a word for
  // the other SRAM is written, or else one word for the read SRAM moves to
  // the buffer, so every gathered word leaves within 4 cycles.
  always_comb begin
    write_gather = 4'd0;
    move_gather  = 4'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending_q[c] & ~(read_issue & (pending_half_q[c] == read_ram))) begin
        write_gather = 4'd1 << c;
      end
    end
    for (int c = 3; c >= 0; c--) begin
      if (pending_q[c] & read_issue & (pending_half_q[c] == read_ram) & ~buffer_valid_q) begin
        move_gather = 4'd1 << c;
      end
    end
    if (write_gather != 4'd0) begin
      move_gather = 4'd0;
    end
  end

  assign write_buffer = (write_gather == 4'd0) & buffer_valid_q & ~(read_issue & (buffer_half_q == read_ram));
  assign write_go     = (write_gather != 4'd0) | write_buffer;

  always_comb begin
    write_half    = buffer_half_q;
    write_address = buffer_address_q;
    write_data    = buffer_data_q;
    for (int c = 0; c < 4; c++) begin
      if (write_gather[c] | move_gather[c]) begin
        write_half    = pending_half_q[c];
        write_address = {2'(c), pending_word_q[c]};
        write_data    = gather_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid_q <= 1'b0;
    end else if ((move_gather != 4'd0) | write_buffer) begin
      buffer_valid_q <= move_gather != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_gather != 4'd0) begin
      buffer_half_q    <= write_half;
      buffer_address_q <= write_address;
      buffer_data_q    <= write_data;
    end
  end

  // SRAMs
  sram_256x256 u_reorder_ram0 (
    .clk        (clk),
    .reset      (~reset_n),
    .scan_en    (scan_en),
    .power_on   (1'b1),
    .access     ((read_issue & ~read_ram) | (write_go & ~write_half)),
    .write      (~(read_issue & ~read_ram)),
    .address    ((read_issue & ~read_ram) ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  sram_256x256 u_reorder_ram1 (
    .clk        (clk),
    .reset      (~reset_n),
    .scan_en    (scan_en),
    .power_on   (1'b1),
    .access     ((read_issue & read_ram) | (write_go & write_half)),
    .write      (~(read_issue & read_ram)),
    .address    ((read_issue & read_ram) ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  // queue of complete spectra, pushed in channel order
  assign head_entry   = queue_q[queue_head_q];
  assign head_channel = head_entry[2:1];
  assign head_half    = head_entry[0];

  always_comb begin
    push_slot = queue_tail_q;
    pushes    = 3'd0;
    for (int c = 0; c < 4; c++) begin
      slot_of[c] = push_slot;
      push_slot  = push_slot + 3'(spectrum_end[c]);
      pushes     = pushes + 3'(spectrum_end[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (spectrum_end[c]) begin
        queue_q[slot_of[c]] <= {2'(c), fill_half_q[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head_q  <= 3'd0;
      queue_tail_q  <= 3'd0;
      queue_count_q <= 4'd0;
    end else if ((pushes != 3'd0) | spectrum_read) begin
      queue_tail_q  <= push_slot;
      queue_head_q  <= queue_head_q + 3'(spectrum_read);
      queue_count_q <= queue_count_q + 4'(pushes) - 4'(spectrum_read);
    end
  end

  // Read issue. The decision is registered a cycle ahead of the SRAM access,
  // so that the write arbitration and the wide write-data select start from
  // flops. At most one read is in flight and one starts every 4 cycles.
  logic       read_decide;
  logic [2:0] beats_left_next;

  assign beats_left_next = beats_left_q - 3'(beat_move);
  assign read_decide     = (queue_count_q != 4'd0) & (read_gap_q == 2'd0) & ~read_issue & ~read_stage1_q
                         & ~read_stage2_q & (beats_left_next <= 3'd3) & beat_space;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issue    <= 1'b0;
      read_gap_q    <= 2'd0;
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else if (read_decide | read_issue | (read_gap_q != 2'd0) | read_stage1_q | read_stage2_q) begin
      read_issue    <= read_decide;
      read_gap_q    <= read_decide ? 2'd3 : read_gap_q - 2'(read_gap_q != 2'd0);
      read_stage1_q <= read_issue;
      read_stage2_q <= read_stage1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_decide) begin
      read_ram          <= head_half;
      read_address      <= {head_channel, read_word_q};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue | read_stage1_q) begin
      read_ram_stage1_q <= read_ram;
      read_ram_stage2_q <= read_ram_stage1_q;
    end
  end

  // capture the word only when the last one has gone, else read it again
  assign beat_move     = (beats_left_q != 3'd0) & beat_space;
  assign capture       = read_stage2_q & ((beats_left_q == 3'd0) | ((beats_left_q == 3'd1) & beat_move));
  assign spectrum_read = capture & (read_word_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_word_q <= 6'd0;
    end else if (capture) begin
      read_word_q <= read_word_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word_q         <= read_ram_stage2_q ? read_data1 : read_data0;
      word_last_q    <= read_word_q == 6'd63;
      word_channel_q <= head_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left_q <= 3'd0;
      beat_index_q <= 2'd0;
    end else if (capture | beat_move) begin
      beats_left_q <= capture ? 3'd4 : beats_left_q - 3'd1;
      beat_index_q <= capture ? 2'd0 : beat_index_q + 2'd1;
    end
  end

  assign beat_valid = beats_left_q != 3'd0;
  assign beat_data  = word_q[64 * beat_index_q +: 64];
  assign beat_last  = word_last_q & (beat_index_q == 2'd3);
  assign beat_dest  = word_channel_q;

endmodule
