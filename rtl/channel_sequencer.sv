// Channel state machine, slot timing and issue of bins to the shared pipeline.
// A free-running phase counter divides time into four-cycle slots. In phase 3
// the sequencer picks the work for the next slot (a pass 1 bin with its pass 2
// partner, a flush bin, or a discarded beat) and pushes a token into a
// five-stage slot pipeline that the datapath units follow. It also runs INIT,
// DRAIN and FLUSH and turns early, missing and aborted tlast into drops.
module channel_sequencer (
  input  logic            clk,
  input  logic            reset,
  input  logic            enable,
  input  logic            flush_command,
  input  logic            hold,
  input  logic            fifo_empty,
  input  logic            head_last,
  input  logic            head_discard,
  input  logic            input_active,
  input  logic            beat_arriving,
  input  logic [1:0][3:0] set_step_shift,
  output logic [2:0]      state,
  output logic            power_on,
  output logic [1:0]      phase,
  output logic [1:0]      loop_phase,
  output logic            pop,
  output logic            issue_data,
  output logic            parameter_load,
  output logic            parameter_index,
  output logic            length_error,
  output logic            init_write,
  output logic [7:0]      init_address,
  output logic            read_request,
  output logic [8:0]      read_bin,
  output logic [4:0]      stage_pass1,
  output logic [3:1]      stage_pass2,
  output logic            read_valid,
  output logic            event_c,
  output logic            drop_c,
  output logic [8:0]      bin_a,
  output logic [8:0]      bin_b,
  output logic [8:0]      bin_d,
  output logic [8:0]      bin_e,
  output logic [1:0]      ring_a,
  output logic [1:0]      ring_b,
  output logic [1:0]      ring_d,
  output logic [1:0]      ring_e,
  output logic            set_a,
  output logic            set_b,
  output logic            half_a,
  output logic            half_b,
  output logic [3:0]      step_shift_d
);

  localparam logic [2:0] StateOff   = 3'd0;
  localparam logic [2:0] StateInit  = 3'd1;
  localparam logic [2:0] StateRun   = 3'd2;
  localparam logic [2:0] StateDrain = 3'd3;
  localparam logic [2:0] StateFlush = 3'd4;

  logic       slot_parity;
  logic [8:0] bin_count;
  logic [1:0] bin_ring;
  logic       half;
  logic       buffered_valid;
  logic       discard_tail;
  logic       flush_request;
  logic       flushing;
  logic [8:0] flush_bin;
  logic       run_set;
  logic       pipeline_busy;
  logic       start_drain_flush;

  logic       decide;
  logic       next_parity;
  logic       taking_input;
  logic       head_valid;
  logic       discard_head;
  logic       abort_drop;
  logic       start_command_flush;
  logic       issue_bin;
  logic       issue_flush;
  logic       chirp_start;
  logic       chirp_end_valid;
  logic       chirp_end_early;
  logic       chirp_missing_last;
  logic       drain_idle;
  logic       start_remaining_flush;
  logic [8:0] remaining_flush_bin;
  logic [8:0] next_bin;
  logic       entry_pending;

  logic       new_pass1;
  logic       new_pass2;
  logic       new_event;
  logic       new_drop;
  logic [8:0] new_bin;
  logic [1:0] new_ring;
  logic       new_set;

  // Issue decision in phase 3 for the slot that follows
  assign decide       = (phase == 2'd3);
  assign next_parity  = ~slot_parity;
  assign taking_input = (state == StateRun) | (state == StateDrain);
  assign head_valid   = ~fifo_empty;

  // Discarded beats leave at one a slot and need no bank or output
  assign discard_head        = taking_input & ~flushing & head_valid & (head_discard | discard_tail);
  assign abort_drop          = discard_head & ~discard_tail & (bin_count != 9'd0);
  assign start_command_flush = (state == StateRun) & ~flushing & flush_request & (bin_count == 9'd0)
                             & ~discard_tail & ~(head_valid & head_discard);
  assign issue_bin           = decide & taking_input & ~flushing & head_valid & ~head_discard & ~discard_tail
                             & ~start_command_flush & ~hold & ~entry_pending & (bin_count[0] == next_parity);
  assign issue_flush         = decide & flushing & ~hold & ~entry_pending & (flush_bin[0] == next_parity);

  assign chirp_start        = issue_bin & (bin_count == 9'd0);
  assign chirp_end_valid    = issue_bin & head_last & (bin_count == 9'd511);
  assign chirp_end_early    = issue_bin & head_last & (bin_count != 9'd511);
  assign chirp_missing_last = issue_bin & ~head_last & (bin_count == 9'd511);

  // After a drop the buffered chirp finishes pass 2 alone from the next bin
  assign start_remaining_flush = buffered_valid & ((decide & abort_drop) | chirp_end_early);
  assign remaining_flush_bin   = abort_drop ? bin_count : bin_count + 9'd1;

  assign drain_idle        = (bin_count == 9'd0) & ~discard_tail & fifo_empty & ~input_active & ~beat_arriving;
  assign start_drain_flush = (state == StateDrain) & ~enable & drain_idle;

  assign pop        = (decide & discard_head & ~abort_drop) | issue_bin;
  assign issue_data = issue_bin;

  // New token
  always_comb begin
    new_pass1  = issue_bin;
    new_pass2  = (issue_bin & buffered_valid) | issue_flush;
    new_event  = (decide & discard_head & ~abort_drop & head_last) | (issue_bin & head_last);
    new_drop   = ~chirp_end_valid;
    new_bin    = issue_flush ? flush_bin : bin_count;
    new_ring   = bin_ring;
    new_set    = chirp_start ? ~run_set : run_set;
  end

  assign read_request = new_pass1 | new_pass2;
  assign read_bin     = new_bin;

  // Parameters are latched at bin 0 of a chirp and at the start of a flush
  assign parameter_load  = chirp_start | (decide & start_command_flush) | start_remaining_flush
                         | (start_drain_flush & buffered_valid);
  assign parameter_index = ~run_set;

  // Slot timing restarts when INIT ends
  always_ff @(posedge clk) begin
    if (reset || (state == StateInit && init_address == 8'd255)) begin
      phase       <= 2'd0;
      slot_parity <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        slot_parity <= ~slot_parity;
      end
    end
  end

  // Copy of the phase for the adaptation loop, whose wide row selects would
  // otherwise hang a deep buffer tree on the counter above
  always_ff @(posedge clk) begin
    if (reset || (state == StateInit && init_address == 8'd255)) begin
      loop_phase <= 2'd0;
    end else begin
      loop_phase <= loop_phase + 2'd1;
    end
  end

  // The copy equals the phase. The check begins after the first reset, since
  // before it the registers hold whatever the simulation started from.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (loop_phase === phase);
    end
  end

  // Channel state
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= StateOff;
      init_address   <= 8'd0;
      bin_count      <= 9'd0;
      bin_ring       <= 2'd0;
      half           <= 1'b0;
      buffered_valid <= 1'b0;
      discard_tail   <= 1'b0;
      flush_request  <= 1'b0;
      flushing       <= 1'b0;
      flush_bin      <= 9'd0;
      run_set        <= 1'b0;
      length_error   <= 1'b0;
    end else begin
      length_error <= chirp_end_early | chirp_missing_last;

      if (state == StateRun && flush_command) begin
        flush_request <= 1'b1;
      end else if (state != StateRun || (decide && start_command_flush)) begin
        flush_request <= 1'b0;
      end

      if (parameter_load) begin
        run_set <= ~run_set;
      end

      // Pass 1 bin count
      if (issue_bin) begin
        if (head_last || bin_count == 9'd511) begin
          bin_count  <= 9'd0;
          bin_ring   <= 2'd0;
        end else begin
          bin_count  <= bin_count + 9'd1;
          bin_ring   <= (bin_ring == 2'd2) ? 2'd0 : bin_ring + 2'd1;
        end
      end else if (decide && abort_drop) begin
        bin_count  <= 9'd0;
        bin_ring   <= 2'd0;
      end

      // Buffered chirp
      if (chirp_end_valid) begin
        half           <= ~half;
        buffered_valid <= 1'b1;
      end else if (chirp_end_early || chirp_missing_last || (decide && abort_drop)) begin
        buffered_valid <= 1'b0;
      end else if (issue_flush && flush_bin == 9'd511) begin
        buffered_valid <= 1'b0;
      end

      if (chirp_missing_last) begin
        discard_tail <= 1'b1;
      end else if (decide && discard_head && head_last) begin
        discard_tail <= 1'b0;
      end

      // Flush bins
      if (start_remaining_flush) begin
        flushing  <= 1'b1;
        flush_bin <= remaining_flush_bin;
      end else if (decide && start_command_flush) begin
        flushing  <= buffered_valid;
        flush_bin <= 9'd0;
      end else if (start_drain_flush) begin
        flushing  <= buffered_valid;
        flush_bin <= 9'd0;
      end else if (issue_flush) begin
        flush_bin <= flush_bin + 9'd1;
        if (flush_bin == 9'd511) begin
          flushing <= 1'b0;
        end
      end

      case (state)
        StateOff: begin
          if (enable) begin
            state        <= StateInit;
            init_address <= 8'd0;
          end
        end
        StateInit: begin
          init_address <= init_address + 8'd1;
          if (init_address == 8'd255) begin
            state <= StateRun;
          end
        end
        StateRun: begin
          if (start_remaining_flush || (decide && start_command_flush)) begin
            state <= StateFlush;
          end else if (!enable) begin
            state <= StateDrain;
          end
        end
        StateDrain: begin
          if (start_remaining_flush) begin
            state <= StateFlush;
          end else if (enable) begin
            state <= StateRun;
          end else if (drain_idle) begin
            state <= StateFlush;
          end
        end
        default: begin
          if (!flushing) begin
            if (enable) begin
              state <= StateRun;
            end else if (!drain_idle) begin
              state <= StateDrain;
            end else if (!pipeline_busy) begin
              state <= StateOff;
            end
          end
        end
      endcase
    end
  end

  assign power_on  = (state != StateOff);
  assign init_write = (state == StateInit);

  // Slot pipeline, stages A to E, shifted at the end of phase 3. Pass 1
  // needs all five stages, pass 2 four and the statistics event three.
  logic [3:0]      pass2_stage;
  logic [2:0]      stage_event;
  logic [2:0]      stage_drop;
  logic [4:0][8:0] stage_bin;
  logic [4:0][1:0] stage_ring;
  logic [1:0]      stage_set;
  logic [1:0]      stage_half;
  logic [3:1][3:0] stage_step_shift;
  logic [4:0]      stage_valid;

  assign stage_valid = stage_pass1 | {1'b0, pass2_stage} | {2'b0, stage_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_pass1 <= '0;
      pass2_stage <= '0;
      stage_event <= '0;
    end else if (decide) begin
      stage_pass1 <= {stage_pass1[3:0], new_pass1};
      pass2_stage <= {pass2_stage[2:0], new_pass2};
      stage_event <= {stage_event[1:0], new_event};
    end
  end

  always_ff @(posedge clk) begin
    if (decide && (new_pass1 || new_pass2 || new_event)) begin
      stage_drop[0]   <= new_drop;
      stage_bin[0]    <= new_bin;
      stage_ring[0] <= new_ring;
      stage_set[0]    <= new_set;
      stage_half[0]   <= half;
    end
    if (decide && stage_valid[0]) begin
      stage_set[1]  <= stage_set[0];
      stage_half[1] <= stage_half[0];
    end
    for (int k = 1; k < 3; k++) begin
      if (decide && stage_valid[k-1]) begin
        stage_drop[k] <= stage_drop[k-1];
      end
    end
    for (int k = 1; k < 5; k++) begin
      if (decide && stage_valid[k-1]) begin
        stage_bin[k]    <= stage_bin[k-1];
        stage_ring[k] <= stage_ring[k-1];
      end
    end
  end

  // The step shift is copied out of its set when a token leaves stage A,
  // because the set can be latched again while the token still updates.
  always_ff @(posedge clk) begin
    if (decide && stage_valid[0]) begin
      stage_step_shift[1] <= set_step_shift[stage_set[0]];
    end
    for (int k = 2; k < 4; k++) begin
      if (decide && stage_valid[k-1]) begin
        stage_step_shift[k] <= stage_step_shift[k-1];
      end
    end
  end

  assign pipeline_busy = |stage_valid;

  // Read after write-back. A pass 1 token writes its entry back in stage E,
  // after the read of a token issued up to four slots later. That happens
  // only after a chirp of four bins or fewer, so a read of an entry whose
  // write-back is still in stages A to D waits for it.
  assign next_bin = flushing ? flush_bin : bin_count;

  always_comb begin
    entry_pending = 1'b0;
    for (int k = 0; k < 4; k++) begin
      entry_pending |= stage_pass1[k] & (stage_bin[k] == next_bin);
    end
  end

  assign read_valid   = stage_pass1[0] | pass2_stage[0];
  assign stage_pass2  = pass2_stage[3:1];
  assign event_c      = stage_event[2];
  assign drop_c       = stage_drop[2];
  assign bin_a        = stage_bin[0];
  assign bin_b        = stage_bin[1];
  assign bin_d        = stage_bin[3];
  assign bin_e        = stage_bin[4];
  assign ring_a     = stage_ring[0];
  assign ring_b     = stage_ring[1];
  assign ring_d     = stage_ring[3];
  assign ring_e     = stage_ring[4];
  assign set_a        = stage_set[0];
  assign set_b        = stage_set[1];
  assign half_a       = stage_half[0];
  assign half_b       = stage_half[1];
  assign step_shift_d = stage_step_shift[3];

endmodule
