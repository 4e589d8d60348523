// Top-level testbench of hank_pdc, one scenario a run (+test=NAME)
`timescale 1ns/1ps

module hank_pdc_tb;

  localparam int CHANNELS = 4;
  localparam int BINS = 512;
  localparam int BEATS = BINS / 2;
  localparam int MAX_CHIRPS = 16;
  localparam int LINK_WORDS = MAX_CHIRPS * BINS;
  localparam int SOURCE_WORDS = 2 * LINK_WORDS;
  localparam int MAX_SPECTRA = 64;
  localparam int REGISTER_WORDS = 7;
  localparam int CONFIG_WORDS = 64;

  // A link must take a whole chirp within this many cycles (995 bins a kcycle over four links)
  localparam int CHIRP_CYCLES_MAX = 2058;

  // Cycles after the last beat before the closing FLUSH, as the model assumes
  localparam int FLUSH_GAP = 2000;

  // Pauses longer than the divisions of every channel
  localparam int LONG_PAUSE = 700;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LENGTH_ERROR = 12'h010;
  localparam logic [11:0] REG_ADAPT = 12'h014;
  localparam logic [11:0] REG_NOISE_WINDOW = 12'h018;
  localparam logic [11:0] REG_FLUSH_TIMEOUT = 12'h01C;
  localparam logic [11:0] REG_CH_RADIUS = 12'h100;
  localparam logic [11:0] REG_CH_WEIGHTS = 12'h10C;
  localparam logic [11:0] REG_CH_CHIRPS = 12'h118;

  localparam logic [11:0] UNMAPPED [6] = '{12'h020, 12'h0FC, 12'h11C, 12'h17C, 12'h180, 12'hFFC};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_FLUSH = 3'd4;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  real period_ns = 0.88889;
  real high_ns;
  real low_ns;
  longint cycle = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;

    // clk_cfg rises with every other clk_core rising edge
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Design

  logic [63:0] in_tdata [CHANNELS];
  logic in_tvalid [CHANNELS];
  logic in_tlast [CHANNELS];
  logic in_tready [CHANNELS];

  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic [1:0] out_tdest;
  logic out_tready;

  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic [27:0] scan_out;

  hank_pdc dut (
    .clk_core (clk_core),
    .clk_cfg (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n (rst_cfg_n),
    .s_axis_in0_tdata (in_tdata[0]),
    .s_axis_in0_tvalid (in_tvalid[0]),
    .s_axis_in0_tlast (in_tlast[0]),
    .s_axis_in0_tready (in_tready[0]),
    .s_axis_in1_tdata (in_tdata[1]),
    .s_axis_in1_tvalid (in_tvalid[1]),
    .s_axis_in1_tlast (in_tlast[1]),
    .s_axis_in1_tready (in_tready[1]),
    .s_axis_in2_tdata (in_tdata[2]),
    .s_axis_in2_tvalid (in_tvalid[2]),
    .s_axis_in2_tlast (in_tlast[2]),
    .s_axis_in2_tready (in_tready[2]),
    .s_axis_in3_tdata (in_tdata[3]),
    .s_axis_in3_tvalid (in_tvalid[3]),
    .s_axis_in3_tlast (in_tlast[3]),
    .s_axis_in3_tready (in_tready[3]),
    .m_axis_out_tdata (out_tdata),
    .m_axis_out_tvalid (out_tvalid),
    .m_axis_out_tlast (out_tlast),
    .m_axis_out_tdest (out_tdest),
    .m_axis_out_tready (out_tready),
    .s_axil_awaddr (axil_awaddr),
    .s_axil_awprot (3'b000),
    .s_axil_awvalid (axil_awvalid),
    .s_axil_awready (axil_awready),
    .s_axil_wdata (axil_wdata),
    .s_axil_wstrb (axil_wstrb),
    .s_axil_wvalid (axil_wvalid),
    .s_axil_wready (axil_wready),
    .s_axil_bresp (axil_bresp),
    .s_axil_bvalid (axil_bvalid),
    .s_axil_bready (axil_bready),
    .s_axil_araddr (axil_araddr),
    .s_axil_arprot (3'b000),
    .s_axil_arvalid (axil_arvalid),
    .s_axil_arready (axil_arready),
    .s_axil_rdata (axil_rdata),
    .s_axil_rresp (axil_rresp),
    .s_axil_rvalid (axil_rvalid),
    .s_axil_rready (axil_rready),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (28'd0),
    .scan_out (scan_out)
  );

  // Verdict

  int errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk_core);
    if (errors == 0) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog

  int watchdog_cycles = 200000;

  initial begin
    @(posedge clk_core);
    while (cycle < watchdog_cycles) begin
      @(posedge clk_core);
    end
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  // Model vectors

  logic [65:0] vector_in [CHANNELS * LINK_WORDS];
  logic [32:0] vector_out [CHANNELS * LINK_WORDS];
  logic [32:0] vector_regs [CHANNELS * MAX_CHIRPS * REGISTER_WORDS];
  logic [32:0] config_word [CONFIG_WORDS];
  int case_chirps = 0;
  int case_words [CHANNELS];
  int case_valid [CHANNELS];
  logic [3:0] case_mask = 4'd0;
  string case_name = "";

  function automatic int config_value(input int index);
    if (config_word[index][32]) begin
      fail($sformatf("case %s: config word %0d missing", case_name, index));
      return 0;
    end
    return int'(config_word[index][31:0]);
  endfunction

  function automatic logic [31:0] model_register(input int channel, input int chirp, input int word);
    logic [32:0] value;
    value = vector_regs[(channel * MAX_CHIRPS + chirp) * REGISTER_WORDS + word];
    if (value[32]) begin
      fail($sformatf("case %s: no register vector for channel %0d chirp %0d", case_name, channel, chirp));
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] model_weights(input int channel, input int chirp);
    if (chirp < 0) begin
      return 32'h4000_4000;
    end
    return model_register(channel, chirp, 3);
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < CHANNELS * LINK_WORDS; i++) begin
      vector_in[i] = {1'b1, 65'd0};
      vector_out[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < CHANNELS * MAX_CHIRPS * REGISTER_WORDS; i++) begin
      vector_regs[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_word[i] = {1'b1, 32'd0};
    end

    $readmemh({"tests/cases/", name, "/config.hex"}, config_word);
    case_chirps = config_value(0);
    case_mask = 4'(config_value(1));
    if (case_chirps < 3 || case_chirps > MAX_CHIRPS || case_mask == 4'd0) begin
      fail($sformatf("case %s: %0d chirps, mask %b cannot be run", name, case_chirps, case_mask));
      return;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      case_words[c] = 0;
      case_valid[c] = 0;
      if (case_mask[c]) begin
        int first;
        int ends;
        first = c * LINK_WORDS;
        $readmemh($sformatf("tests/cases/%s/in%0d.hex", name, c), vector_in, first, first + LINK_WORDS - 1);
        $readmemh($sformatf("tests/cases/%s/out%0d.hex", name, c), vector_out, first, first + LINK_WORDS - 1);
        first = c * MAX_CHIRPS * REGISTER_WORDS;
        $readmemh($sformatf("tests/cases/%s/regs%0d.hex", name, c), vector_regs, first,
                  first + MAX_CHIRPS * REGISTER_WORDS - 1);

        // chirps, spectra and registers present
        ends = 0;
        while (case_words[c] < LINK_WORDS && !vector_in[c * LINK_WORDS + case_words[c]][65]) begin
          ends += int'(vector_in[c * LINK_WORDS + case_words[c]][64]);
          case_words[c]++;
        end
        while (case_valid[c] < MAX_CHIRPS &&
               !vector_regs[(c * MAX_CHIRPS + case_valid[c]) * REGISTER_WORDS + REGISTER_WORDS - 1][32]) begin
          case_valid[c]++;
        end
        if (ends != case_chirps) begin
          fail($sformatf("case %s: in%0d.hex holds %0d chirps, not %0d", name, c, ends, case_chirps));
        end
        if (case_valid[c] == 0 || vector_out[c * LINK_WORDS + case_valid[c] * BINS - 1][32]) begin
          fail($sformatf("case %s: out%0d.hex shorter than %0d spectra", name, c, case_valid[c]));
        end
      end
    end
  endtask

  // Source word of the tlast that ends chirp "chirp" of link c in the case
  function automatic int case_chirp_end(input int c, input int chirp);
    int seen;
    seen = 0;
    for (int i = 0; i < case_words[c]; i++) begin
      if (vector_in[c * LINK_WORDS + i][64]) begin
        if (seen == chirp) begin
          return i;
        end
        seen++;
      end
    end
    fail($sformatf("case %s: link %0d has no chirp %0d", case_name, c, chirp));
    return 0;
  endfunction

  // Link sources

  logic [64:0] source_beat [CHANNELS * SOURCE_WORDS];
  int source_next [CHANNELS];
  int source_end [CHANNELS];
  bit source_restart [CHANNELS];
  int source_restart_index [CHANNELS];
  int bubble_percent [CHANNELS];
  int burst_percent [CHANNELS];
  int pace_cycles [CHANNELS];
  int source_gap [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_tdata[c] = '0;
      in_tvalid[c] = 1'b0;
      in_tlast[c] = 1'b0;
      source_next[c] = 0;
      source_end[c] = 0;
      source_restart[c] = 1'b0;
      source_restart_index[c] = 0;
      bubble_percent[c] = 0;
      burst_percent[c] = 0;
      pace_cycles[c] = 0;
      source_gap[c] = 0;
    end
  end

  // Bubbles are only inserted between beats, so a presented beat stays until it is taken.
  always @(posedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bit advance;
      bit present;
      advance = !in_tvalid[c] || in_tready[c];
      if (in_tvalid[c] && in_tready[c]) begin
        source_next[c]++;
      end
      if (source_restart[c]) begin
        source_next[c] = source_restart_index[c];
        source_restart[c] = 1'b0;
        advance = 1'b1;
      end
      if (advance) begin
        present = source_next[c] < source_end[c];
        if (present && source_gap[c] > 0) begin
          source_gap[c]--;
          present = 1'b0;
        end else if (present && bubble_percent[c] > 0 && $urandom_range(99) < bubble_percent[c]) begin
          present = 1'b0;
          if ($urandom_range(99) < burst_percent[c]) begin
            source_gap[c] = $urandom_range(24, 2);
          end
        end
        if (present && pace_cycles[c] > 0) begin
          source_gap[c] = $urandom_range(pace_cycles[c], 3);
        end
        in_tvalid[c] <= present;
        if (present) begin
          {in_tlast[c], in_tdata[c]} <= source_beat[c * SOURCE_WORDS + source_next[c]];
        end
      end
    end
  end

  // Copy model chirps to a source, starting at source word "at"
  task automatic source_copy(input int c, input int at, input int first_chirp, input int chirps);
    for (int i = 0; i < chirps * BINS; i++) begin
      logic [65:0] word;
      word = vector_in[c * LINK_WORDS + first_chirp * BINS + i];
      if (word[65]) begin
        fail($sformatf("case %s: link %0d has no beat %0d", case_name, c, first_chirp * BINS + i));
      end
      source_beat[c * SOURCE_WORDS + at + i] = word[64:0];
    end
  endtask

  task automatic source_copy_words(input int c, input int at, input int first_word, input int count);
    for (int i = 0; i < count; i++) begin
      source_beat[c * SOURCE_WORDS + at + i] = vector_in[c * LINK_WORDS + first_word + i][64:0];
    end
  endtask

  task automatic source_set_last(input int c, input int at, input bit last);
    source_beat[c * SOURCE_WORDS + at][64] = last;
  endtask

  task automatic source_start(input int c, input int index, input int end_index);
    source_end[c] = end_index;
    source_restart_index[c] = index;
    source_restart[c] = 1'b1;
  endtask

  // Accepted beats

  int accepted_beats [CHANNELS];
  int chirp_position [CHANNELS];
  int chirps_started [CHANNELS];
  int chirps_ended [CHANNELS];
  longint last_end_cycle [CHANNELS];
  bit rate_check [CHANNELS];
  bit rate_armed [CHANNELS];
  int longest_chirp [CHANNELS];
  bit refuse_input [CHANNELS];
  longint refuse_from [CHANNELS];
  longint refuse_until [CHANNELS];
  int core_reset_edges = 0;
  bit core_reset_released = 1'b0;
  longint core_release_cycle = -1000;
  longint core_fall_cycle = 0;

  task automatic clear_link_counts(input int c);
    accepted_beats[c] = 0;
    chirp_position[c] = 0;
    chirps_started[c] = 0;
    chirps_ended[c] = 0;
    rate_armed[c] = 1'b0;
  endtask

  // Every link starts its case again a few edges into a reset
  task automatic restart_links();
    repeat (4) @(posedge clk_core);
    for (int c = 0; c < CHANNELS; c++) begin
      clear_link_counts(c);
      source_start(c, 0, case_chirps * BINS);
    end
  endtask

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      clear_link_counts(c);
      rate_check[c] = 1'b0;
      longest_chirp[c] = 0;
      refuse_input[c] = 1'b0;
      refuse_from[c] = 0;
      refuse_until[c] = 0;
      last_end_cycle[c] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_tvalid[c] && in_tready[c]) begin
        if (refuse_input[c]) begin
          fail($sformatf("link %0d took a beat while its channel must refuse input", c));
        end
        if (cycle >= refuse_from[c] && cycle < refuse_until[c]) begin
          fail($sformatf("link %0d took a beat while its channel cannot run (no input from cycle %0d to %0d)", c,
                         refuse_from[c], refuse_until[c]));
        end
        if (cycle - core_release_cycle < 250) begin
          fail($sformatf("link %0d took a beat %0d cycles after core reset, before INIT can end", c,
                         cycle - core_release_cycle));
        end
        if (chirp_position[c] == 0) begin
          chirps_started[c]++;
        end
        accepted_beats[c]++;
        if (in_tlast[c]) begin
          if (rate_check[c] && rate_armed[c]) begin
            int length;
            length = int'(cycle - last_end_cycle[c]);
            if (length > longest_chirp[c]) begin
              longest_chirp[c] = length;
            end
            if (length > CHIRP_CYCLES_MAX) begin
              fail($sformatf("link %0d took chirp %0d in %0d cycles (at most %0d)", c, chirps_ended[c], length,
                             CHIRP_CYCLES_MAX));
            end
          end
          rate_armed[c] = rate_check[c];
          last_end_cycle[c] = cycle;
          chirps_ended[c]++;
          chirp_position[c] = 0;
        end else begin
          chirp_position[c]++;
        end
      end
    end
  end

  // Core reset at the ports

  // The power-up reset is judged from its fourth edge, when it has reached every register from any start, and
  // every later one from its first edge
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_reset_edges == 0) begin
        core_fall_cycle = cycle;
      end
      if (core_reset_released || core_reset_edges >= 4) begin
        if (out_tvalid) begin
          fail($sformatf("output valid at edge %0d of core reset", core_reset_edges + 1));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          if (in_tready[c]) begin
            fail($sformatf("link %0d ready at edge %0d of core reset", c, core_reset_edges + 1));
          end
        end
      end
      core_reset_edges++;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = cycle;
        core_reset_released = 1'b1;
      end
      core_reset_edges = 0;
    end
  end

  // Output sink

  int stall_percent = 0;

  initial begin
    out_tready = 1'b1;
  end

  always @(posedge clk_core) begin
    out_tready <= (stall_percent == 0) || ($urandom_range(99) >= stall_percent);
  end

  // Output checker

  int expect_base [CHANNELS][MAX_SPECTRA];
  int expect_exact [CHANNELS][MAX_SPECTRA];
  int expect_chirp [CHANNELS][MAX_SPECTRA];
  int expect_count [CHANNELS];
  int spectra_done [CHANNELS];
  int beat_in_spectrum [CHANNELS];
  longint spectrum_end_cycle [MAX_SPECTRA];
  longint spectrum_end_bins [MAX_SPECTRA];
  longint spectrum_power [MAX_SPECTRA];
  longint spectrum_done_cycle [CHANNELS];
  int open_channel = -1;
  longint bins_out = 0;

  task automatic clear_checker();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_count[c] = 0;
      spectra_done[c] = 0;
      beat_in_spectrum[c] = 0;
    end
    open_channel = -1;
  endtask

  initial begin
    clear_checker();
  end

  // Expect the spectrum of model chirp "chirp", compared exactly on its first exact_bins bins
  task automatic expect_spectrum(input int c, input int chirp, input int exact_bins);
    int slot;
    slot = expect_count[c];
    if (slot >= MAX_SPECTRA) begin
      fail("too many expected spectra");
      return;
    end
    expect_base[c][slot] = c * LINK_WORDS + chirp * BINS;
    expect_exact[c][slot] = exact_bins;
    expect_chirp[c][slot] = chirp;
    expect_count[c] = slot + 1;
  endtask

  task automatic expect_chirps(input int c, input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      expect_spectrum(c, k, BINS);
    end
  endtask

  // Set how much of an already expected spectrum is compared
  task automatic limit_spectrum(input int c, input int chirp, input int exact_bins);
    for (int s = 0; s < expect_count[c]; s++) begin
      if (expect_chirp[c][s] == chirp && expect_exact[c][s] > exact_bins) begin
        expect_exact[c][s] = exact_bins;
      end
    end
  endtask

  // Forget expected spectra from model chirp "chirp" on
  task automatic drop_spectra_from(input int c, input int chirp);
    int kept;
    kept = 0;
    for (int s = 0; s < expect_count[c]; s++) begin
      if (expect_chirp[c][s] < chirp) begin
        kept = s + 1;
      end
    end
    expect_count[c] = kept;
  endtask

  // Beats cut by a core reset are forgotten when it ends
  always @(posedge clk_core) begin
    if (out_tvalid && out_tready && rst_core_n) begin
      int c;
      int s;
      int beat;
      c = int'(out_tdest);
      s = spectra_done[c];
      beat = beat_in_spectrum[c];
      if (beat == 0) begin
        if (open_channel >= 0) begin
          fail($sformatf("spectrum of channel %0d started inside one of channel %0d", c, open_channel));
        end
        open_channel = c;
        if (s >= expect_count[c]) begin
          fail($sformatf("unexpected spectrum %0d on channel %0d", s, c));
        end
      end else if (open_channel != c) begin
        fail($sformatf("beat %0d of channel %0d outside its spectrum", beat, c));
      end
      if ($isunknown({out_tdata, out_tlast, out_tdest})) begin
        fail($sformatf("unknown output bits on channel %0d beat %0d", c, beat));
      end
      for (int half = 0; half < 2; half++) begin
        int bin;
        logic [31:0] got;
        logic [32:0] want;
        bin = 2 * beat + half;
        got = out_tdata[32 * half +: 32];
        if (c == 0 && s < MAX_SPECTRA) begin
          if (bin == 0) begin
            spectrum_power[s] = 0;
          end
          spectrum_power[s] += longint'(signed'(got[15:0])) * longint'(signed'(got[15:0])) +
                               longint'(signed'(got[31:16])) * longint'(signed'(got[31:16]));
        end
        if (s < expect_count[c] && bin < expect_exact[c][s]) begin
          want = vector_out[expect_base[c][s] + bin];
          if (want[32] || got !== want[31:0]) begin
            fail($sformatf("channel %0d chirp %0d bin %0d: got %08h, model %08h", c, expect_chirp[c][s], bin, got,
                           want[31:0]));
          end
        end
      end
      if (out_tlast !== (beat == BEATS - 1)) begin
        fail($sformatf("channel %0d beat %0d: tlast %b", c, beat, out_tlast));
      end
      bins_out += 2;
      if (beat == BEATS - 1) begin
        if (c == 0 && s < MAX_SPECTRA) begin
          spectrum_end_cycle[s] = cycle;
          spectrum_end_bins[s] = bins_out;
        end
        spectra_done[c] = s + 1;
        spectrum_done_cycle[c] = cycle;
        beat_in_spectrum[c] = 0;
        open_channel = -1;
      end else begin
        beat_in_spectrum[c] = beat + 1;
      end
    end
  end

  // A stalled output beat holds still
  logic held_valid = 1'b0;
  logic [66:0] held_beat;

  always @(posedge clk_core) begin
    if (held_valid && rst_core_n && core_reset_edges == 0) begin
      if (!out_tvalid || {out_tlast, out_tdest, out_tdata} !== held_beat) begin
        fail("output beat changed while stalled");
      end
    end
    held_valid = out_tvalid && !out_tready && rst_core_n;
    held_beat = {out_tlast, out_tdest, out_tdata};
  end

  task automatic wait_spectra(input int c, input int count, input int limit);
    longint start;
    start = cycle;
    while (spectra_done[c] < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d: %0d of %0d spectra after %0d cycles", c, spectra_done[c], count, limit));
        return;
      end
    end
  endtask

  task automatic check_spectra_complete();
    for (int c = 0; c < CHANNELS; c++) begin
      if (spectra_done[c] != expect_count[c]) begin
        fail($sformatf("channel %0d gave %0d spectra, %0d expected", c, spectra_done[c], expect_count[c]));
      end
      if (beat_in_spectrum[c] != 0) begin
        fail($sformatf("channel %0d stopped inside a spectrum at beat %0d", c, beat_in_spectrum[c]));
      end
    end
  endtask

  // AXI4-Lite master on clk_cfg. A testbench NBA made at a clock edge reaches the design at that same edge in
  // this simulator, so the master samples on the rising edge and drives on the next falling edge of clk_core.

  bit axil_busy = 1'b0;
  int axil_ticket_next = 0;
  int axil_ticket_served = 0;
  longint write_address_cycle;
  longint write_commit_cycle;
  longint write_response_cycle;
  longint read_address_cycle;
  int cfg_reset_edges = 0;
  bit cfg_reset_released = 1'b0;

  initial begin
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  end

  // No ready and no response valid during cfg reset, judged like the core reset
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_reset_released || cfg_reset_edges >= 3) begin
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
          fail($sformatf("edge %0d of cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         cfg_reset_edges + 1, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        end
      end
      cfg_reset_edges++;
    end else begin
      if (cfg_reset_edges > 0) begin
        cfg_reset_released = 1'b1;
      end
      cfg_reset_edges = 0;
    end
  end

  // Ready rises on the third clk_cfg edge after rst_cfg_n rises, two for the synchronizer and one for the
  // ready flops. Nothing can be outstanding then, so awready, wready and arready all follow it.
  initial begin
    forever begin
      @(posedge rst_cfg_n);
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk_cfg);
        @(negedge clk_core);
        if (!rst_cfg_n) begin
          break;
        end
        if ({axil_awready, axil_wready, axil_arready} !== {3{edge_count == 3}}) begin
          fail($sformatf("clk_cfg edge %0d after cfg reset release: awready %b wready %b arready %b", edge_count,
                         axil_awready, axil_wready, axil_arready));
        end
      end
    end
  end

  // Served in order of request, so a polling loop cannot starve another process
  task automatic axil_lock();
    int ticket;
    ticket = axil_ticket_next;
    axil_ticket_next++;
    while (axil_busy || axil_ticket_served != ticket) begin
      @(posedge clk_cfg);
    end
    axil_busy = 1'b1;
    axil_ticket_served++;
    @(negedge clk_core);
  endtask

  task automatic axil_idle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axil_busy = 1'b0;
  endtask

  // A cfg reset abandons the transfer (done = 0)
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit done);
    bit address_taken;
    bit data_taken;
    int waited;
    axil_lock();
    response = 2'bxx;
    done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    write_address_cycle = -1;
    write_commit_cycle = -1;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        axil_idle();
        return;
      end
      if (axil_bvalid && axil_bready) begin
        if (!address_taken || !data_taken) begin
          fail("write response before address and data");
        end
        response = axil_bresp;
        done = 1'b1;
        write_response_cycle = cycle;
        @(negedge clk_core);
        axil_idle();
        return;
      end
      if (axil_awvalid && axil_awready) begin
        address_taken = 1'b1;
        write_address_cycle = cycle;
      end
      if (axil_wvalid && axil_wready) begin
        data_taken = 1'b1;
      end
      if (address_taken && data_taken && write_commit_cycle < 0) begin
        write_commit_cycle = cycle;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("write of %03h not answered", address));
        @(negedge clk_core);
        axil_idle();
        return;
      end
      @(negedge clk_core);
      axil_awvalid = !address_taken;
      axil_wvalid = !data_taken;
    end
  endtask

  // Address and data presented "lead" clk_cfg cycles apart, data first when lead > 0. The address bus keeps
  // its last value while awvalid is low, as an interconnect may leave it.
  task automatic axil_write_split(input logic [11:0] address, input logic [31:0] data, input int lead,
                                  output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;
    axil_lock();
    response = 2'bxx;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    axil_bready = 1'b1;
    if (lead > 0) begin
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
    end else begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
    end
    while (1) begin
      @(posedge clk_cfg);
      if (axil_bvalid && axil_bready) begin
        if (!address_taken || !data_taken) begin
          fail("write response before address and data");
        end
        response = axil_bresp;
        @(negedge clk_core);
        axil_idle();
        return;
      end
      if (axil_awvalid && axil_awready) begin
        address_taken = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_taken = 1'b1;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("split write of %03h not answered", address));
        @(negedge clk_core);
        axil_idle();
        return;
      end
      @(negedge clk_core);
      if (waited == (lead > 0 ? lead : -lead)) begin
        axil_awaddr = address;
        axil_wdata = data;
        axil_wstrb = 4'hF;
      end
      axil_awvalid = !address_taken && (lead <= 0 || waited >= lead);
      axil_wvalid = !data_taken && (lead > 0 || waited >= -lead);
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit done);
    int waited;
    bit address_taken;
    axil_lock();
    data = 'x;
    response = 2'bxx;
    done = 1'b0;
    address_taken = 1'b0;
    waited = 0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    read_address_cycle = -1;
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        @(negedge clk_core);
        axil_idle();
        return;
      end
      if (axil_rvalid && axil_rready) begin
        if (!address_taken) begin
          fail("read data before address");
        end
        data = axil_rdata;
        response = axil_rresp;
        done = 1'b1;
        @(negedge clk_core);
        axil_idle();
        return;
      end
      if (axil_arvalid && axil_arready) begin
        address_taken = 1'b1;
        read_address_cycle = cycle;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of %03h not answered", address));
        @(negedge clk_core);
        axil_idle();
        return;
      end
      @(negedge clk_core);
      axil_arvalid = !address_taken;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_write(address, data, 4'hF, response, done);
    if (!done || response !== RESP_OKAY) begin
      fail($sformatf("write %08h to %03h: response %b, done %0d", data, address, response, done));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axil_read(address, data, response, done);
    if (!done || response !== RESP_OKAY) begin
      fail($sformatf("read of %03h: response %b, done %0d", address, response, done));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string label);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", label, address, data, value, mask));
    end
  endtask

  function automatic logic [11:0] channel_register(input int c, input logic [11:0] offset);
    return offset + 12'(32 * c);
  endfunction

  // Channel state through STATUS

  task automatic read_state(input int c, output logic [2:0] state);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    state = status[3 * c +: 3];
    if (status[16 + c] !== (state == STATE_OFF)) begin
      fail($sformatf("STATUS %08h: OFF bit of channel %0d disagrees with its state", status, c));
    end
  endtask

  task automatic wait_state(input int c, input logic [2:0] state, input int limit);
    logic [2:0] now;
    longint start;
    start = cycle;
    while (1) begin
      read_state(c, now);
      if (now == state) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d in state %0d, not %0d, after %0d cycles", c, now, state, limit));
        return;
      end
      repeat (8) @(posedge clk_core);
    end
  endtask

  // States seen from a disable in mid-chirp until OFF
  task automatic watch_disable(input int c, input int limit);
    logic [2:0] state;
    bit seen_drain;
    bit seen_flush;
    longint start;
    logic [2:0] previous;
    string history;
    seen_drain = 1'b0;
    seen_flush = 1'b0;
    start = cycle;
    previous = 3'd7;
    history = $sformatf("disabled at cycle %0d with link %0d at bin %0d, STATUS state", start, c, chirp_position[c]);
    while (1) begin
      read_state(c, state);
      if (state != previous) begin
        if (previous != 3'd7) begin
          history = {history, ","};
        end
        history = $sformatf("%s %0d at cycle %0d", history, state, cycle);
        previous = state;
      end
      seen_drain |= (state == STATE_DRAIN);
      seen_flush |= (state == STATE_FLUSH);
      if (state == STATE_OFF) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d not OFF %0d cycles after it was disabled", c, limit));
        break;
      end
      repeat (16) @(posedge clk_core);
    end
    $display("channel %0d %s", c, history);
    if (!seen_drain) begin
      fail($sformatf("channel %0d disabled in mid-chirp never seen in DRAIN (%s)", c, history));
    end
    if (!seen_flush) begin
      fail($sformatf("channel %0d disabled with a buffered chirp never seen in FLUSH (%s)", c, history));
    end
  endtask

  task automatic wait_all_off(input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (1) begin
      read_register(REG_STATUS, status);
      if (status[19:16] == 4'hF && status[11:0] == 12'd0) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("channels not OFF after %0d cycles: STATUS %08h", limit, status));
        return;
      end
      repeat (16) @(posedge clk_core);
    end
  endtask

  // Resets

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (40) @(posedge clk_core);
    #(0.1);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
  endtask

  // Hold a reset low for its minimum of 16 cycles of its own clock, from an arbitrary phase
  task automatic pulse_core_reset(input int cycles);
    rst_core_n = 1'b0;
    #(period_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    rst_cfg_n = 1'b0;
    #(2.0 * period_ns * cycles);
    rst_cfg_n = 1'b1;
  endtask

  task automatic random_phase();
    #(period_ns * real'($urandom_range(95, 5)) / 100.0);
  endtask

  // Stream helpers

  task automatic wait_beats(input int c, input int count, input int limit);
    longint start;
    start = cycle;
    while (accepted_beats[c] < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("link %0d took %0d of %0d beats in %0d cycles", c, accepted_beats[c], count, limit));
        return;
      end
    end
  endtask

  task automatic wait_position(input int c, input int chirp, input int position, input int limit);
    longint start;
    start = cycle;
    while (chirps_ended[c] < chirp || (chirps_ended[c] == chirp && chirp_position[c] < position)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("link %0d did not reach chirp %0d bin %0d in %0d cycles", c, chirp, position, limit));
        return;
      end
    end
  endtask

  task automatic wait_chirps_ended(input int c, input int count, input int limit);
    longint start;
    start = cycle;
    while (chirps_ended[c] < count) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("link %0d ended %0d of %0d chirps in %0d cycles", c, chirps_ended[c], count, limit));
        return;
      end
    end
  endtask

  task automatic configure_case();
    int adapt_words;
    adapt_words = config_value(7);
    if (adapt_words != 0) begin
      write_register(REG_ADAPT, 32'(config_value(8)));
    end else begin
      write_register(REG_ADAPT, 32'(config_value(2) | (config_value(3) << 8)));
    end
    write_register(REG_NOISE_WINDOW, 32'(config_value(4) | (config_value(5) << 16)));
    if (config_value(6) > FLUSH_GAP) begin
      fail("case asks for a longer flush gap than the bench gives");
    end
  endtask

  // Load every chirp of the case into the sources of mask and expect all spectra
  task automatic prepare_case_links(input logic [3:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        source_copy(c, 0, 0, case_chirps);
        clear_link_counts(c);
        source_start(c, 0, case_chirps * BINS);
        expect_chirps(c, 0, case_chirps);
      end
    end
  endtask

  // Flush the last chirps once their divisions are done
  task automatic flush_after_gap(input logic [3:0] mask);
    longint latest;
    latest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c] && last_end_cycle[c] > latest) begin
        latest = last_end_cycle[c];
      end
    end
    while (cycle < latest + FLUSH_GAP + 20) begin
      @(posedge clk_core);
    end
    write_register(REG_COMMAND, {28'd0, mask});
  endtask

  // Links of newly enabled channels must wait for INIT
  task automatic enable_channels(input logic [3:0] mask);
    logic [31:0] previous;
    read_register(REG_CONTROL, previous);
    write_register(REG_CONTROL, {28'd0, mask});
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c] && !previous[c]) begin
        refuse_from[c] = cycle;
        refuse_until[c] = cycle + 240;
      end
    end
  endtask

  // CONTROL as the bench last wrote it, for branches that switch one channel each
  logic [3:0] control_shadow = 4'd0;

  task automatic set_enable(input int c, input bit on);
    control_shadow[c] = on;
    enable_channels(control_shadow);
  endtask

  // Registers of the last chirp against the model
  task automatic check_channel_registers(input int c, input int chirp, input bit with_rho, input bit with_count);
    string label;
    label = $sformatf("channel %0d after chirp %0d", c, chirp);
    for (int word = 0; word < REGISTER_WORDS; word++) begin
      if ((word == 4 || word == 5) && !with_rho) begin
        continue;
      end
      if (word == 6 && !with_count) begin
        continue;
      end
      expect_register(channel_register(c, REG_CH_RADIUS + 12'(4 * word)), 32'hFFFF_FFFF,
                      model_register(c, chirp, word), label);
    end
  endtask

  // Weights of chirp n must be published when chirp n+2 starts (n+1 may be early too)
  task automatic watch_weights(input int c, input int chirps);
    for (int n = 1; n < chirps; n++) begin
      logic [31:0] weights;
      while (chirps_started[c] <= n) begin
        @(posedge clk_core);
      end
      read_register(channel_register(c, REG_CH_WEIGHTS), weights);
      if (weights !== model_weights(c, n - 2) && weights !== model_weights(c, n - 1)) begin
        fail($sformatf("channel %0d at chirp %0d start: CH_WEIGHTS %08h, expected %08h", c, n, weights,
                       model_weights(c, n - 2)));
      end
    end
  endtask

  task automatic close_run(input logic [3:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        wait_spectra(c, expect_count[c], 12000);
      end
    end
    write_register(REG_CONTROL, 32'd0);
    wait_all_off(8000);
    repeat (200) @(posedge clk_core);
    check_spectra_complete();
  endtask

  // Stream a whole case on its own links and compare everything
  task automatic run_case(input bit adapt_each_chirp);
    prepare_case_links(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      rate_check[c] = case_mask[c];
    end
    configure_case();
    for (int c = 0; c < CHANNELS; c++) begin
      if (case_mask[c]) begin
        fork
          automatic int link = c;
          watch_weights(link, case_chirps);
        join_none
      end
    end
    if (adapt_each_chirp) begin
      fork
        write_adapt_each_chirp();
      join_none
    end
    enable_channels(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (case_mask[c]) begin
        wait_chirps_ended(c, case_chirps, case_chirps * 2600 + 2000);
      end
    end
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (case_mask[c]) begin
        wait_spectra(c, case_chirps, 8000);
        check_channel_registers(c, case_chirps - 1, 1'b1, 1'b1);
      end
    end
  endtask

  // ADAPT of chirp k goes in while chirp k-1 is in its middle
  task automatic write_adapt_each_chirp();
    int link;
    link = 0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (case_mask[c]) begin
        link = c;
      end
    end
    for (int k = 1; k < case_chirps; k++) begin
      wait_position(link, k - 1, 160, 4000);
      write_register(REG_ADAPT, 32'(config_value(8 + k)));
      if (chirps_ended[link] != k - 1 || chirp_position[link] >= 384) begin
        fail($sformatf("ADAPT of chirp %0d written late", k));
      end
    end
  endtask

  // Offer one held beat on links that must refuse input
  task automatic offer_refused(input int c);
    source_beat[c * SOURCE_WORDS] = {1'b0, 64'h0123_4567_89AB_CDEF};
    refuse_input[c] = 1'b1;
    source_start(c, 0, 1);
  endtask

  // Tests

  // Four links at full rate, every bin against the model, and the output rate
  task automatic test_workload();
    longint cycles;
    longint bin_count;
    int first;
    int last;
    load_case("workload");
    run_case(1'b0);
    first = 0;
    last = case_chirps - 2;
    cycles = spectrum_end_cycle[last] - spectrum_end_cycle[first];
    bin_count = spectrum_end_bins[last] - spectrum_end_bins[first];
    if (cycles <= 0) begin
      fail("no steady-state window for the output rate");
    end else begin
      $display("output: %0d bins in %0d cycles between the ends of spectra %0d and %0d of channel 0", bin_count, cycles,
               first, last);
      $display("FIGURE output_bins_per_kcycle %0d", (bin_count * 1000) / cycles);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("link %0d: longest chirp %0d cycles", c, longest_chirp[c]);
    end
    close_run(case_mask);
  endtask

  // Clocks running with every channel OFF
  task automatic test_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      offer_refused(c);
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4850_4443, "ID");
    expect_register(REG_STATUS, 32'h000F_1FFF, 32'h000F_0000, "STATUS idle");
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk_core);
      if (out_tvalid) begin
        fail("output valid while every channel is OFF");
        break;
      end
    end
    expect_register(REG_STATUS, 32'h000F_1FFF, 32'h000F_0000, "STATUS idle");
  endtask

  // Channel 0 alone, its case replayed until the coefficients have long settled
  task automatic test_one_channel();
    int total;
    real mean;
    real lowest;
    real highest;
    load_case("one_channel");
    if (case_mask != 4'h1) begin
      fail("one_channel case must use link 0 alone");
    end
    for (int c = 1; c < CHANNELS; c++) begin
      offer_refused(c);
    end
    total = 4 * case_chirps;
    for (int r = 0; r < 4; r++) begin
      source_copy(0, r * case_chirps * BINS, 0, case_chirps);
    end
    clear_link_counts(0);
    source_start(0, 0, 3 * BINS);
    expect_chirps(0, 0, case_chirps - 1);
    for (int k = case_chirps - 1; k < total; k++) begin
      expect_spectrum(0, k, 0);
    end
    rate_check[0] = 1'b1;
    configure_case();
    fork
      watch_weights(0, case_chirps);
    join_none
    enable_channels(case_mask);

    // A NOISE_WINDOW written in mid-chirp waits for the next chirp, so chirp 2 keeps the case's window. The
    // link pauses for the restore, for less than the divisions take, so chirp 3 still latches the weights
    // of chirp 1 as the model does.
    wait_position(0, 2, 300, 8000);
    write_register(REG_NOISE_WINDOW, 32'(config_value(4) | (config_value(4) << 16)));
    wait_chirps_ended(0, 3, 4000);
    repeat (40) @(posedge clk_core);
    configure_case();
    rate_armed[0] = 1'b0;
    source_end[0] = total * BINS;

    wait_chirps_ended(0, total, total * 2600 + 2000);
    flush_after_gap(case_mask);
    wait_spectra(0, total, 8000);
    check_channel_registers(0, case_chirps - 1, 1'b0, 1'b0);
    expect_register(REG_CH_CHIRPS, 32'hFFFF_FFFF, 32'(total), "chirps after the replays");

    // output power within 1 dB of its settled mean from chirp 8 on
    mean = 0.0;
    for (int k = 8; k < total; k++) begin
      mean += real'(spectrum_power[k]);
    end
    mean /= real'(total - 8);
    lowest = 1.0e30;
    highest = 0.0;
    for (int k = 8; k < total; k++) begin
      real ratio;
      ratio = real'(spectrum_power[k]) / mean;
      lowest = (ratio < lowest) ? ratio : lowest;
      highest = (ratio > highest) ? ratio : highest;
      if (ratio < 0.794 || ratio > 1.259) begin
        fail($sformatf("spectrum %0d output power %0.3f of the settled mean, outside 1 dB", k, ratio));
      end
    end
    $display("output power of spectra 8 to %0d: %0.3f to %0.3f of their mean", total - 1, lowest, highest);
    close_run(case_mask);
  endtask

  // Bubbles and stalls, then full rate again
  task automatic test_stalls();
    load_case("workload");
    prepare_case_links(case_mask);
    configure_case();
    stall_percent = 35;
    for (int c = 0; c < CHANNELS; c++) begin
      bubble_percent[c] = 10 + 10 * c;
      burst_percent[c] = 15;
    end
    enable_channels(case_mask);

    // starve the partitions, keeping chirp starts free of long gaps
    for (int k = 0; k < 3; k++) begin
      wait_position(0, k, 24, 8000);
      pace_cycles[1] = 9;
      pace_cycles[3] = 6;
      wait_position(0, k, 200, 8000);
      pace_cycles[1] = 0;
      pace_cycles[3] = 0;
      source_gap[2] = 120;
      wait_position(0, k, 420, 8000);
      pace_cycles[0] = 7;
      pace_cycles[2] = 5;
      wait_position(0, k, 480, 8000);
      pace_cycles[0] = 0;
      pace_cycles[2] = 0;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, 3, 12000);
      bubble_percent[c] = 0;
      burst_percent[c] = 0;
      rate_check[c] = 1'b1;
      rate_armed[c] = 1'b0;
    end
    stall_percent = 25;
    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, case_chirps, 12000);
    end
    stall_percent = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("link %0d: longest chirp after the bubbles %0d cycles", c, longest_chirp[c]);
    end
    flush_after_gap(case_mask);
    close_run(case_mask);
  endtask

  // A sink that takes one cycle in five, slower than four links at full rate. The reorder must hold the
  // channels before a spectrum can overrun one that is still being read, so the links slow down to the
  // sink's pace and no spectrum is damaged.
  localparam int SLOW_SINK_CHIRPS = 4;

  task automatic test_slow_sink();
    longint start;
    longint slowest;
    clear_checker();
    prepare_case_links(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      rate_check[c] = 1'b0;
      source_end[c] = SLOW_SINK_CHIRPS * BINS;
    end
    // chirps that start late latch newer weights, so spectra from chirp 2 on keep their structure alone
    for (int c = 0; c < CHANNELS; c++) begin
      drop_spectra_from(c, SLOW_SINK_CHIRPS);
      for (int k = 2; k < SLOW_SINK_CHIRPS; k++) begin
        limit_spectrum(c, k, 0);
      end
    end
    stall_percent = 80;
    start = cycle;
    enable_channels(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, SLOW_SINK_CHIRPS, SLOW_SINK_CHIRPS * 12000);
    end

    // links held back by the reorder take well over 2,048 cycles a chirp
    slowest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      slowest = (last_end_cycle[c] > slowest) ? last_end_cycle[c] : slowest;
    end
    $display("slow sink: %0d chirps on every link in %0d cycles", SLOW_SINK_CHIRPS, slowest - start);
    if (slowest - start < SLOW_SINK_CHIRPS * 3 * 2048 / 2) begin
      fail($sformatf("slow sink: %0d chirps in %0d cycles, the links were never held", SLOW_SINK_CHIRPS,
                     slowest - start));
    end
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, SLOW_SINK_CHIRPS, 20000);
    end
    stall_percent = 0;
    close_run(case_mask);
  endtask

  // Stopped sink across a disable. Each channel leaves one spectrum in the reorder, turns OFF and is enabled
  // again. Its next spectrum must go to its other half with no hold before bin 496, so the link takes chirp 0
  // and most of chirp 1 while the sink stays stopped. Slots restart at the end of INIT, which follows the core
  // reset release before the disable and a CONTROL write after it. A half label that only agrees with the old
  // slot grid shows when the grid moves by an odd number of cycles, so the release is placed on each of the two
  // clk_core edges of a clk_cfg cycle in turn.
  localparam int STOPPED_SINK_BEATS = BINS + 480;

  task automatic release_core_reset(input bit on_cfg_edge);
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_core);
    do begin
      @(posedge clk_core);
      #(0.05);
    end while (clk_cfg !== on_cfg_edge);
    rst_core_n = 1'b1;
  endtask

  task automatic stopped_sink_round(input bit on_cfg_edge);
    int last_total;
    int total;
    longint quiet_since;
    longint start;
    string release_edge;
    release_edge = on_cfg_edge ? "on a clk_cfg edge" : "between clk_cfg edges";

    // one spectrum a channel, left in the reorder
    stall_percent = 100;
    write_register(REG_CONTROL, {28'd0, case_mask});
    control_shadow = case_mask;
    release_core_reset(on_cfg_edge);
    clear_checker();
    for (int c = 0; c < CHANNELS; c++) begin
      rate_check[c] = 1'b0;
      source_copy(c, 0, 0, 1);
      clear_link_counts(c);
      source_start(c, 0, BINS);
      expect_spectrum(c, 0, 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, 1, 4000);
    end
    write_register(REG_COMMAND, {28'd0, case_mask});
    write_register(REG_CONTROL, 32'd0);
    control_shadow = 4'd0;
    wait_all_off(4000);
    if (spectra_done[0] + spectra_done[1] + spectra_done[2] + spectra_done[3] != 0) begin
      fail("output taken by a stopped sink");
    end

    // enabled again, chirps 0 and 1 until the links stop
    for (int c = 0; c < CHANNELS; c++) begin
      source_copy(c, 0, 0, 2);
      clear_link_counts(c);
      source_start(c, 0, 2 * BINS);
      expect_spectrum(c, 0, BINS);
      expect_spectrum(c, 1, 0);
    end
    enable_channels(case_mask);
    control_shadow = case_mask;
    start = cycle;
    last_total = -1;
    quiet_since = cycle;
    while (cycle - quiet_since < 600 && cycle - start < 8000) begin
      @(posedge clk_core);
      total = accepted_beats[0] + accepted_beats[1] + accepted_beats[2] + accepted_beats[3];
      if (total != last_total) begin
        last_total = total;
        quiet_since = cycle;
      end
    end
    $display("stopped sink, release %s: links took %0d, %0d, %0d and %0d beats", release_edge,
             accepted_beats[0], accepted_beats[1], accepted_beats[2], accepted_beats[3]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (accepted_beats[c] < STOPPED_SINK_BEATS) begin
        fail($sformatf("stopped sink: link %0d took %0d beats after the enable, at least %0d expected", c,
                       accepted_beats[c], STOPPED_SINK_BEATS));
      end
    end

    // sink running again
    stall_percent = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, 2, 8000);
    end
    write_register(REG_COMMAND, {28'd0, case_mask});
    close_run(case_mask);
  endtask

  task automatic test_stopped_sink();
    stopped_sink_round(1'b1);
    stopped_sink_round(1'b0);
  endtask

  // Registers taken at the report of a chirp end (CH_RHO_RE, CH_RHO_IM, CH_CHIRPS) and those published with the
  // division results (CH_RADIUS, CH_NOISE_X, CH_NOISE_Y, CH_WEIGHTS)
  localparam int REPORT_WORDS [3] = '{4, 5, 6};
  localparam int DIVISION_WORDS [4] = '{0, 1, 2, 3};

  // The first chirp after a core reset in mid-chirp must report its own sums, with nothing kept from the chirp
  // that the reset cut. The report is read 64 beats into chirp 1, and the division results 256 beats in, when
  // the divider has served every channel. Chirp 1 cannot have reported by then.
  task automatic check_first_chirp_sums();
    string label;
    for (int c = 0; c < CHANNELS; c++) begin
      wait_position(c, 1, 64, 4000);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      label = $sformatf("channel %0d chirp 0 report after core reset", c);
      foreach (REPORT_WORDS[i]) begin
        expect_register(channel_register(c, REG_CH_RADIUS + 12'(4 * REPORT_WORDS[i])), 32'hFFFF_FFFF,
                        model_register(c, 0, REPORT_WORDS[i]), label);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_position(c, 1, 256, 4000);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      label = $sformatf("channel %0d chirp 0 divisions after core reset", c);
      foreach (DIVISION_WORDS[i]) begin
        expect_register(channel_register(c, REG_CH_RADIUS + 12'(4 * DIVISION_WORDS[i])), 32'hFFFF_FFFF,
                        model_register(c, 0, DIVISION_WORDS[i]), label);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (chirps_ended[c] != 1) begin
        fail($sformatf("link %0d ended chirp %0d before the registers of chirp 0 were read", c,
                       chirps_ended[c] - 1));
      end
    end
  endtask

  // Return 100 ps after an edge behind which the sink and some link would each take a beat, all links valid
  task automatic wait_transfer_edge(input int limit);
    longint start;
    bit link_ready;
    bit links_valid;
    start = cycle;
    while (1) begin
      @(posedge clk_core);
      #(0.1);
      link_ready = 1'b0;
      links_valid = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        link_ready |= in_tready[c];
        links_valid &= in_tvalid[c];
      end
      if (out_tvalid && out_tready && link_ready && links_valid) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no edge with an output beat and a ready link in %0d cycles", limit));
        return;
      end
    end
  endtask

  // A write and a read presented together, with rst_cfg_n falling 100 ps after clk_cfg edge "offset" of the
  // transfer. The master holds its request until it sees the reset at an edge.
  task automatic cfg_reset_in_transfer(input int offset);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    axil_lock();
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    @(posedge clk_cfg);
    if (offset == 0) begin
      #(0.1);
      rst_cfg_n = 1'b0;
    end
    @(negedge clk_core);
    axil_awaddr = REG_ADAPT;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h0000_0F0F;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    axil_araddr = REG_NOISE_WINDOW;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    fork
      begin
        if (offset > 0) begin
          repeat (offset) @(posedge clk_cfg);
          #(0.1);
          rst_cfg_n = 1'b0;
        end
        #(2.0 * period_ns * 16);
        rst_cfg_n = 1'b1;
      end
      begin
        while (1) begin
          @(posedge clk_cfg);
          if (!rst_cfg_n) begin
            break;
          end
          address_taken |= axil_awvalid && axil_awready;
          data_taken |= axil_wvalid && axil_wready;
          read_taken |= axil_arvalid && axil_arready;
          write_done |= axil_bvalid && axil_bready;
          read_done |= axil_rvalid && axil_rready;
          @(negedge clk_core);
          axil_awvalid = !address_taken;
          axil_wvalid = !data_taken;
          axil_arvalid = !read_taken;
          axil_bready = !write_done;
          axil_rready = !read_done;
        end
        @(negedge clk_core);
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
    join
    if (write_done !== (offset >= 2) || read_done) begin
      fail($sformatf("cfg reset at edge %0d of a transfer: write answered %0d, read answered %0d", offset,
                     write_done, read_done));
    end
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_core);
    axil_idle();
  endtask

  // Core reset alone, cfg reset alone and both, each in mid-chirp at its minimum length
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int drained [CHANNELS];

    load_case("workload");
    prepare_case_links(case_mask);
    configure_case();
    enable_channels(case_mask);

    // core reset alone
    wait_position(0, 1, 100 + $urandom_range(1500), 8000);
    random_phase();
    fork
      pulse_core_reset(16);
      begin
        restart_links();
        axil_read(REG_STATUS, data, response, done);
        if (!done || response !== RESP_OKAY ||
            (read_address_cycle >= core_fall_cycle + 3 && read_address_cycle <= core_fall_cycle + 14 &&
             data[12] !== 1'b1)) begin
          fail($sformatf("STATUS during core reset: %08h response %b", data, response));
        end
      end
    join
    clear_checker();
    prepare_case_links(case_mask);
    expect_register(REG_CONTROL, 32'hF, {28'd0, case_mask}, "CONTROL after core reset");
    check_first_chirp_sums();

    // core reset alone at a clock edge, beats at every port
    wait_transfer_edge(4000);
    fork
      pulse_core_reset(16);
      restart_links();
    join
    clear_checker();
    prepare_case_links(case_mask);

    // cfg reset alone drains every channel
    wait_position(0, 2, 100 + $urandom_range(300), 8000);
    random_phase();
    for (int c = 0; c < CHANNELS; c++) begin
      drained[c] = chirps_ended[c];
      source_end[c] = (drained[c] + 1) * BINS;
    end
    pulse_cfg_reset(16);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after cfg reset");
    configure_case();
    for (int c = 0; c < CHANNELS; c++) begin
      limit_spectrum(c, drained[c], 0);
      drop_spectra_from(c, drained[c] + 1);
      wait_chirps_ended(c, drained[c] + 1, 4000);
    end
    wait_all_off(8000);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, expect_count[c], 4000);
      refuse_input[c] = 1'b1;
      source_start(c, 0, case_chirps * BINS);
    end
    repeat (300) @(posedge clk_core);
    check_spectra_complete();

    // cfg reset at each edge of a transfer
    for (int offset = 0; offset < 4; offset++) begin
      cfg_reset_in_transfer(offset);
    end
    configure_case();

    // core reset with every channel OFF, so the partitions see it through open root gates
    random_phase();
    pulse_core_reset(16);
    repeat (40) @(posedge clk_core);
    for (int c = 0; c < CHANNELS; c++) begin
      refuse_input[c] = 1'b0;
    end
    clear_checker();
    prepare_case_links(case_mask);
    enable_channels(case_mask);

    // both together, each released at its own minimum
    wait_position(0, 1, 50 + $urandom_range(400), 8000);
    random_phase();
    fork
      pulse_core_reset(16);
      pulse_cfg_reset(16);
      restart_links();
    join
    clear_checker();
    prepare_case_links(case_mask);
    enable_channels(case_mask);
    configure_case();

    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, case_chirps, case_chirps * 2600 + 2000);
    end
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, case_chirps, 8000);
      check_channel_registers(c, case_chirps - 1, 1'b1, 1'b0);
    end
    close_run(case_mask);
  endtask

  // Sweep a reset over the cycles of an ABORT on its way from clk_cfg to clk_core
  task automatic command_reset_sweep(input int kind, input int offset);
    logic [1:0] response;
    bit done;
    longint reset_start;
    logic [31:0] errors_seen;
    int runt;
    runt = 160;

    write_register(REG_LENGTH_ERROR, 32'hF);
    source_copy(0, 0, 0, 1);
    source_set_last(0, runt - 1, 1'b1);
    clear_link_counts(0);
    source_start(0, 0, runt);
    wait_beats(0, 40, 2000);

    done = 1'b0;
    response = 2'bxx;
    @(posedge clk_cfg);
    fork
      axil_write(REG_COMMAND, 32'h10, 4'hF, response, done);
      begin
        repeat (offset) @(posedge clk_core);
        #(0.05);
        reset_start = cycle;
        if (kind == 0) begin
          pulse_core_reset(16);
        end else if (kind == 1) begin
          pulse_cfg_reset(16);
        end else begin
          fork
            pulse_core_reset(16);
            pulse_cfg_reset(16);
          join
        end
      end
    join

    if (kind != 1) begin
      // the wiped chirp's remainder arrives as a new chirp with an early tlast
      if (done && write_address_cycle > reset_start + 2 && write_address_cycle < reset_start + 14 &&
          response !== RESP_SLVERR) begin
        fail($sformatf("COMMAND write in core reset answered %b (offset %0d)", response, offset));
      end
      if (kind == 2) begin
        write_register(REG_CONTROL, 32'h1);
      end
      wait_state(0, STATE_RUN, 2000);
    end
    wait_chirps_ended(0, 1, 4000);
    repeat (60) @(posedge clk_core);
    read_register(REG_LENGTH_ERROR, errors_seen);
    if (kind != 1) begin
      if (errors_seen[0] !== 1'b1) begin
        fail($sformatf("reset kind %0d offset %0d: chirp after reset not closed by its early tlast", kind, offset));
      end
    end else begin
      // a write taken before the reset may fire or not, one never taken must not
      if ((write_commit_cycle < 0 || write_commit_cycle > reset_start) && errors_seen[0] !== 1'b1) begin
        fail($sformatf("cfg reset at offset %0d: an ABORT whose write was never taken fired", offset));
      end
      if (write_commit_cycle >= 0 && write_commit_cycle + 10 < reset_start && errors_seen[0] !== 1'b0) begin
        fail($sformatf("cfg reset at offset %0d: an ABORT taken %0d cycles earlier was lost", offset,
                       reset_start - write_commit_cycle));
      end
      wait_all_off(4000);
      write_register(REG_CONTROL, 32'h1);
      wait_state(0, STATE_RUN, 2000);
    end
  endtask

  // COMMAND written at each cycle of a core reset and just after it
  task automatic command_in_core_reset(input int offset);
    logic [1:0] response;
    bit done;
    longint fall;
    @(posedge clk_core);
    #(0.1);
    fall = cycle;
    fork
      pulse_core_reset(16);
      begin
        repeat (offset) @(posedge clk_core);
        axil_write(REG_COMMAND, 32'h01, 4'hF, response, done);
      end
    join
    if (write_commit_cycle >= fall + 4 && write_commit_cycle <= fall + 15 && response !== RESP_SLVERR) begin
      fail($sformatf("COMMAND taken %0d cycles into a core reset answered %b", write_commit_cycle - fall, response));
    end
    if (write_commit_cycle >= fall + 24 && response !== RESP_OKAY) begin
      fail($sformatf("COMMAND taken %0d cycles after a core reset began answered %b", write_commit_cycle - fall,
                     response));
    end
    repeat (40) @(posedge clk_core);
  endtask

  task automatic test_commands();
    logic [1:0] response;
    bit done;
    logic [2:0] state;
    bit seen_flush;

    load_case("workload");
    prepare_case_links(4'b0011);
    configure_case();
    enable_channels(4'h3);

    // COMMAND while core reset is asserted
    wait_position(0, 1, 200, 8000);
    random_phase();
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    for (int c = 0; c < 2; c++) begin
      clear_link_counts(c);
      source_start(c, 0, case_chirps * BINS);
    end
    expect_register(REG_STATUS, 32'h1000, 32'h1000, "STATUS core reset bit");
    axil_write(REG_COMMAND, 32'h33, 4'hF, response, done);
    if (!done || response !== RESP_SLVERR) begin
      fail($sformatf("COMMAND during core reset answered %b", response));
    end
    repeat (40) @(posedge clk_core);
    random_phase();
    rst_core_n = 1'b1;
    clear_checker();
    prepare_case_links(4'b0011);
    wait_state(0, STATE_RUN, 2000);

    // three ABORTs and one FLUSH between chirps, then cfg reset alone in mid-chirp
    for (int c = 0; c < 2; c++) begin
      source_end[c] = 3 * BINS;
    end
    wait_chirps_ended(0, 3, 8000);
    wait_chirps_ended(1, 3, 8000);
    repeat (LONG_PAUSE) @(posedge clk_core);
    for (int c = 0; c < 2; c++) begin
      limit_spectrum(c, 2, 0);
      limit_spectrum(c, 3, 0);
      drop_spectra_from(c, 4);
    end
    for (int i = 0; i < 3; i++) begin
      write_register(REG_COMMAND, 32'h10);
    end
    write_register(REG_COMMAND, 32'h02);
    wait_spectra(1, 3, 4000);
    wait_state(1, STATE_RUN, 2000);
    for (int c = 0; c < 2; c++) begin
      source_end[c] = 4 * BINS;
    end
    wait_position(0, 3, 150, 4000);
    wait_position(1, 3, 150, 4000);
    random_phase();
    pulse_cfg_reset(16);
    expect_register(REG_CONTROL, 32'hF, 32'h0, "CONTROL after cfg reset");
    configure_case();
    wait_chirps_ended(0, 4, 4000);
    wait_chirps_ended(1, 4, 4000);
    wait_all_off(8000);
    for (int c = 0; c < 2; c++) begin
      wait_spectra(c, expect_count[c], 4000);
    end
    repeat (300) @(posedge clk_core);
    check_spectra_complete();
    for (int c = 0; c < 2; c++) begin
      expect_register(channel_register(c, REG_CH_CHIRPS), 32'hFFFF_0000, 32'h0, "no dropped chirp after cfg reset");
    end
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h0, "no length error after cfg reset");

    // one FLUSH, then core reset alone
    clear_checker();
    prepare_case_links(4'b0011);
    for (int c = 0; c < 2; c++) begin
      source_end[c] = 2 * BINS;
    end
    enable_channels(4'h3);
    wait_chirps_ended(0, 2, 8000);
    wait_chirps_ended(1, 2, 8000);
    repeat (LONG_PAUSE) @(posedge clk_core);
    limit_spectrum(0, 1, 0);
    write_register(REG_COMMAND, 32'h21);
    wait_spectra(0, 2, 4000);
    random_phase();
    fork
      pulse_core_reset(16);
      begin
        repeat (4) @(posedge clk_core);
        for (int c = 0; c < 2; c++) begin
          clear_link_counts(c);
          source_start(c, 0, case_chirps * BINS);
        end
      end
    join
    clear_checker();
    prepare_case_links(4'b0011);
    seen_flush = 1'b0;
    for (int i = 0; i < 60; i++) begin
      read_state(0, state);
      if (state == STATE_FLUSH) begin
        seen_flush = 1'b1;
      end
    end
    if (seen_flush) begin
      fail("channel 0 flushed after a core reset alone");
    end
    wait_chirps_ended(0, case_chirps, case_chirps * 2600);
    wait_chirps_ended(1, case_chirps, case_chirps * 2600);
    flush_after_gap(4'b0011);
    wait_spectra(0, case_chirps, 8000);
    wait_spectra(1, case_chirps, 8000);
    check_spectra_complete();

    // reset in each cycle of a command transfer
    write_register(REG_CONTROL, 32'h0);
    wait_all_off(8000);
    clear_checker();
    write_register(REG_CONTROL, 32'h1);
    wait_state(0, STATE_RUN, 2000);
    for (int offset = 0; offset < 24; offset++) begin
      command_in_core_reset(offset);
    end
    wait_state(0, STATE_RUN, 2000);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        command_reset_sweep(kind, offset);
      end
    end
    close_run(4'b0001);
  endtask

  // Register map, AXI4-Lite corner cases, then the zero case for the weights rule
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4850_4443, "ID");
    expect_register(REG_CONTROL, 32'hF, 32'h0, "CONTROL reset");
    expect_register(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    expect_register(REG_STATUS, 32'h000F_1FFF, 32'h000F_0000, "STATUS reset");
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h0, "LENGTH_ERROR reset");
    expect_register(REG_ADAPT, 32'h0F0F, 32'h0204, "ADAPT reset");
    expect_register(REG_NOISE_WINDOW, 32'h01FF_01FF, 32'h01FF_01C0, "NOISE_WINDOW reset");
    expect_register(REG_FLUSH_TIMEOUT, 32'h00FF_FFFF, 32'h0001_0000, "FLUSH_TIMEOUT reset");
    expect_channel_resets("after both resets");

    // byte strobes
    axil_write(REG_ADAPT, 32'hFFFF_FF0B, 4'b0001, response, done);
    expect_register(REG_ADAPT, 32'h0F0F, 32'h020B, "ADAPT byte 0");
    axil_write(REG_ADAPT, 32'h0000_0700, 4'b0010, response, done);
    expect_register(REG_ADAPT, 32'h0F0F, 32'h070B, "ADAPT byte 1");
    axil_write(REG_FLUSH_TIMEOUT, 32'h00AB_CDEF, 4'b0100, response, done);
    expect_register(REG_FLUSH_TIMEOUT, 32'h00FF_FFFF, 32'h00AB_0000, "FLUSH_TIMEOUT byte 2");
    axil_write(REG_NOISE_WINDOW, 32'h0155_0123, 4'b0011, response, done);
    expect_register(REG_NOISE_WINDOW, 32'h01FF_01FF, 32'h01FF_0123, "NOISE_WINDOW low half");

    // read-only and unmapped addresses
    axil_write(REG_ID, 32'h0, 4'hF, response, done);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write to ID answered %b", response));
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4850_4443, "ID after write");
    axil_write(channel_register(2, REG_CH_WEIGHTS), 32'h0, 4'hF, response, done);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write to CH_WEIGHTS answered %b", response));
    end
    expect_register(channel_register(2, REG_CH_WEIGHTS), 32'hFFFF_FFFF, 32'h4000_4000, "CH_WEIGHTS after write");
    foreach (UNMAPPED[i]) begin
      axil_read(UNMAPPED[i], data, response, done);
      if (!done || response !== RESP_DECERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h: %08h response %b", UNMAPPED[i], data, response));
      end
      axil_write(UNMAPPED[i], 32'h0000_000F, 4'hF, response, done);
      if (!done || response !== RESP_DECERR) begin
        fail($sformatf("write to unmapped %03h answered %b", UNMAPPED[i], response));
      end
    end
    expect_register(REG_CONTROL, 32'hF, 32'h0, "CONTROL after unmapped writes");

    // a read and a write meeting on one register
    write_register(REG_FLUSH_TIMEOUT, 32'h0000_1234);
    collide(REG_FLUSH_TIMEOUT, 32'h0000_1234, 32'h0000_5678, 32'h00FF_FFFF);
    collide(REG_ADAPT, 32'h0000_070B, 32'h0000_0305, 32'h0000_0F0F);
    collide(REG_NOISE_WINDOW, 32'h01FF_0123, 32'h01FF_01C0, 32'h01FF_01FF);
    collide(REG_COMMAND, 32'h0, 32'h0, 32'hFFFF_FFFF);
    write_register(REG_FLUSH_TIMEOUT, 32'h0001_0000);
    write_register(REG_ADAPT, 32'h0000_0204);

    // address and data apart, with the address bus still on FLUSH_TIMEOUT from the write before
    write_register(REG_FLUSH_TIMEOUT, 32'h0000_2345);
    axil_write_split(REG_NOISE_WINDOW, 32'h0150_0010, 3, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write with its data ahead answered %b", response));
    end
    expect_register(REG_NOISE_WINDOW, 32'h01FF_01FF, 32'h0150_0010, "NOISE_WINDOW written data first");
    expect_register(REG_FLUSH_TIMEOUT, 32'h00FF_FFFF, 32'h0000_2345, "FLUSH_TIMEOUT after a write elsewhere");
    axil_write_split(REG_ADAPT, 32'h0000_0A03, -2, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write with its address ahead answered %b", response));
    end
    expect_register(REG_ADAPT, 32'h0F0F, 32'h0A03, "ADAPT written address first");
    expect_register(REG_FLUSH_TIMEOUT, 32'h00FF_FFFF, 32'h0000_2345, "FLUSH_TIMEOUT after split writes");
    write_register(REG_FLUSH_TIMEOUT, 32'h0001_0000);
    write_register(REG_ADAPT, 32'h0000_0204);

    // weights rule on zero windows and an all-zero chirp
    load_case("zero");
    run_case(1'b0);
    close_run(case_mask);

    // The zero case has left statistics in channel 3, and a core reset alone must clear them
    #(0.1);
    pulse_core_reset(16);
    repeat (40) @(posedge clk_core);
    expect_channel_resets("after a core reset alone");

    // an empty noise window gives no floors, and the weights stay at WEIGHT_INIT
    clear_checker();
    write_register(REG_NOISE_WINDOW, 32'h0064_012C);
    source_copy(3, 0, 0, 3);
    clear_link_counts(3);
    source_start(3, 0, 3 * BINS);
    expect_spectrum(3, 0, BINS);
    expect_spectrum(3, 1, 0);
    expect_spectrum(3, 2, 0);
    enable_channels(4'h8);
    wait_chirps_ended(3, 3, 8000);
    flush_after_gap(4'h8);
    wait_spectra(3, 3, 8000);
    expect_register(channel_register(3, REG_CH_RADIUS), 32'hFFFF_FFFF, model_register(3, 2, 0), "empty window radius");
    expect_register(channel_register(3, REG_CH_RADIUS + 12'h004), 32'hFFFF_FFFF, 32'h0, "empty window N_x");
    expect_register(channel_register(3, REG_CH_RADIUS + 12'h008), 32'hFFFF_FFFF, 32'h0, "empty window N_y");
    expect_register(channel_register(3, REG_CH_WEIGHTS), 32'hFFFF_FFFF, 32'h4000_4000, "empty window weights");
    expect_register(channel_register(3, REG_CH_RADIUS + 12'h010), 32'hFFFF_FFFF, model_register(3, 2, 4),
                    "empty window rho");
    expect_register(channel_register(3, REG_CH_RADIUS + 12'h014), 32'hFFFF_FFFF, model_register(3, 2, 5),
                    "empty window rho");
    close_run(4'h8);
  endtask

  // Channel registers at their reset values
  task automatic expect_channel_resets(input string label);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int word = 0; word < REGISTER_WORDS; word++) begin
        expect_register(channel_register(c, REG_CH_RADIUS + 12'(4 * word)), 32'hFFFF_FFFF,
                        (word == 3) ? 32'h4000_4000 : 32'h0, $sformatf("channel %0d %s", c, label));
      end
    end
  endtask

  // Write and read one register at the same clk_cfg edge
  task automatic collide(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                         input logic [31:0] mask);
    bit write_done;
    bit read_done;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    longint write_taken_cycle;
    longint read_taken_cycle;
    logic [31:0] data;
    logic [31:0] expected;
    int waited;
    axil_lock();
    write_done = 1'b0;
    read_done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    write_taken_cycle = 0;
    read_taken_cycle = 0;
    waited = 0;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = new_value;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(posedge clk_cfg);
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp !== RESP_OKAY) begin
          fail($sformatf("colliding write to %03h answered %b", address, axil_bresp));
        end
        write_done = 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        read_done = 1'b1;
      end
      if (axil_awvalid && axil_awready) begin
        address_taken = 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        data_taken = 1'b1;
      end
      if (address_taken && data_taken && write_taken_cycle == 0) begin
        write_taken_cycle = cycle;
      end
      if (axil_arvalid && axil_arready) begin
        read_taken = 1'b1;
        read_taken_cycle = cycle;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("colliding access to %03h not answered", address));
        break;
      end
      @(negedge clk_core);
      axil_awvalid = !address_taken;
      axil_wvalid = !data_taken;
      axil_bready = !write_done;
      axil_arvalid = !read_taken;
      axil_rready = !read_done;
    end
    @(negedge clk_core);
    axil_idle();
    if (read_done) begin
      expected = (read_taken_cycle <= write_taken_cycle) ? old_value : new_value;
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("read meeting a write on %03h returned %08h, expected %08h", address, data, expected));
      end
    end
  endtask

  function automatic bit register_mapped(input logic [9:0] word);
    return (word < 10'd8) || (word[9:5] == 5'b00010 && word[2:0] != 3'd7);
  endfunction

  // Every word address read and written once
  task automatic test_address_map();
    logic [31:0] block_values [8];
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    logic [1:0] wanted;
    bit done;

    // distinct values in every clk_cfg register, channels held in RUN
    write_register(REG_ADAPT, 32'h0000_0A05);
    write_register(REG_NOISE_WINDOW, 32'h0155_0123);
    write_register(REG_FLUSH_TIMEOUT, 32'h00AB_CDEF);
    enable_channels(4'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_state(c, STATE_RUN, 1000);
    end
    block_values = '{32'h4850_4443, 32'h0000_000F, 32'h0, 32'h0000_0492, 32'h0, 32'h0000_0A05, 32'h0155_0123,
                     32'h00AB_CDEF};

    // reads
    for (int word = 0; word < 1024; word++) begin
      if (word < 8) begin
        expected = block_values[word];
      end else if (register_mapped(10'(word)) && word % 8 == 3) begin
        expected = 32'h4000_4000;
      end else begin
        expected = 32'h0;
      end
      wanted = register_mapped(10'(word)) ? RESP_OKAY : RESP_DECERR;
      axil_read(12'(4 * word), data, response, done);
      if (!done || response !== wanted || data !== expected) begin
        fail($sformatf("read of %03h: %08h response %b, expected %08h response %b", 4 * word, data, response,
                       expected, wanted));
      end
    end

    // writes to read-only and unmapped addresses change nothing
    write_register(REG_CONTROL, 32'h0);
    wait_all_off(8000);
    for (int word = 0; word < 1024; word++) begin
      if (word == 1 || word == 2 || (word >= 4 && word < 8)) begin
        continue;
      end
      wanted = register_mapped(10'(word)) ? RESP_OKAY : RESP_DECERR;
      axil_write(12'(4 * word), 32'hFFFF_FFFF, 4'hF, response, done);
      if (!done || response !== wanted) begin
        fail($sformatf("write to %03h answered %b, expected %b", 4 * word, response, wanted));
      end
    end
    block_values[1] = 32'h0;
    block_values[3] = 32'h000F_0000;
    for (int word = 0; word < 8; word++) begin
      if (word != 2) begin
        expect_register(12'(4 * word), 32'hFFFF_FFFF, block_values[word], "after writes elsewhere");
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(channel_register(c, REG_CH_WEIGHTS), 32'hFFFF_FFFF, 32'h4000_4000, "CH_WEIGHTS after writes");
      expect_register(channel_register(c, REG_CH_CHIRPS), 32'hFFFF_FFFF, 32'h0, "CH_CHIRPS after writes");
    end
  endtask

  // One link idle, channels disabled and enabled again in mid-chirp
  task automatic test_channels();
    load_case("workload");
    prepare_case_links(case_mask);
    configure_case();
    write_register(REG_FLUSH_TIMEOUT, 32'd3000);
    source_end[1] = 2 * BINS;
    limit_spectrum(1, 1, 0);
    source_set_last(2, 5 * BINS + 400, 1'b1);
    source_end[2] = 5 * BINS + 401;
    limit_spectrum(2, 4, 390);
    drop_spectra_from(2, 5);
    for (int c = 0; c < CHANNELS; c++) begin
      rate_check[c] = (c != 1);
    end
    control_shadow = 4'hF;
    enable_channels(4'hF);

    fork
      // link 1 stops after chirp 1, its buffered chirp leaves by FLUSH_TIMEOUT
      begin
        wait_chirps_ended(1, 2, 8000);
        wait_spectra(1, 2, 8000);
        if (cycle < last_end_cycle[1] + 3000) begin
          fail($sformatf("link 1 flushed %0d cycles after its last chirp, FLUSH_TIMEOUT is 3000",
                         cycle - last_end_cycle[1]));
        end
        wait_state(1, STATE_RUN, 2000);
        source_end[1] = case_chirps * BINS;
        rate_check[1] = 1'b1;
        rate_armed[1] = 1'b0;
      end

      // channel 3 disabled in mid-chirp, then enabled while link 1 is in mid-chirp
      begin
        wait_position(3, 3, 250, 8000);
        source_end[3] = 4 * BINS;
        limit_spectrum(3, 3, 0);
        drop_spectra_from(3, 4);
        set_enable(3, 1'b0);
        watch_disable(3, 8000);
        wait_chirps_ended(3, 4, 4000);
        wait_spectra(3, 4, 8000);
        refuse_input[3] = 1'b1;
        rate_check[3] = 1'b0;
        source_copy(3, 0, 0, case_chirps);
        source_start(3, 0, case_chirps * BINS);
        repeat (200) @(posedge clk_core);
        if (spectra_done[3] != 4 || beat_in_spectrum[3] != 0) begin
          fail("channel 3 output after it turned OFF");
        end
        wait_position(1, 3, 300, 12000);
        refuse_input[3] = 1'b0;
        clear_link_counts(3);
        expect_count[3] = 0;
        spectra_done[3] = 0;
        expect_chirps(3, 0, case_chirps);
        rate_check[3] = 1'b1;
        set_enable(3, 1'b1);
      end

      // channel 2 disabled in its last chirp, which then ends early while draining
      begin
        wait_position(2, 5, 200, 16000);
        set_enable(2, 1'b0);
        watch_disable(2, 8000);
        wait_chirps_ended(2, case_chirps, 4000);
      end
    join

    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, case_chirps, case_chirps * 2600 + 4000);
    end

    // FLUSH_TIMEOUT alone closes the last chirp of channels 0, 1 and 3, after the divisions as the model
    // assumes, so the last spectra are exact
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, expect_count[c], 9000);
      if (c != 2 && spectrum_done_cycle[c] < last_end_cycle[c] + 3000 + 2048) begin
        fail($sformatf("channel %0d: last spectrum %0d cycles after the last beat, FLUSH_TIMEOUT is 3000", c,
                       spectrum_done_cycle[c] - last_end_cycle[c]));
      end
    end
    check_channel_registers(0, case_chirps - 1, 1'b1, 1'b1);
    check_channel_registers(1, case_chirps - 1, 1'b1, 1'b1);
    check_channel_registers(2, case_chirps - 2, 1'b1, 1'b0);
    check_channel_registers(3, case_chirps - 1, 1'b1, 1'b0);
    expect_register(channel_register(2, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd1, 16'(case_chirps - 1)},
                    "chirp counts after an early tlast in DRAIN");
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h4, "length error of the chirp ended early in DRAIN");
    close_run(case_mask);
  endtask

  // Channel 3 against a busy reorder. After a core reset every channel fills the same reorder half first. Link 3
  // then starts one chirp after links 0 to 2, so channel 3 fills the SRAM from which the spectra of the other
  // three are read, and its word writes keep meeting reads and the other channels' writes. Channel 3 gets a
  // CONTROL write of its own, which shifts its slots against the others', so its words end between theirs.
  task automatic test_reorder_load();
    pulse_core_reset(16);
    repeat (40) @(posedge clk_core);
    clear_checker();
    control_shadow = 4'h0;
    write_register(REG_FLUSH_TIMEOUT, 32'h0001_0000);
    prepare_case_links(case_mask);

    // starts held past INIT, so that the bench sets every link's offset
    for (int c = 0; c < CHANNELS; c++) begin
      rate_check[c] = 1'b1;
      source_gap[c] = (c == 3) ? 400 + 2048 : 400;
    end
    stall_percent = 15;
    enable_channels(4'h7);
    enable_channels(4'hF);

    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, case_chirps, case_chirps * 2600 + 4000);
    end
    stall_percent = 0;
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, case_chirps, 8000);
      check_channel_registers(c, case_chirps - 1, 1'b1, 1'b1);
    end
    close_run(case_mask);
  endtask

  // FLUSH_TIMEOUT lowered to 500 while link 0 has been idle for 1,000 cycles after a chirp, first from 5,000 and
  // then from 0. The flush must start at once in both cases, and not before the write.
  localparam int TIMEOUT_IDLE = 1000;
  localparam int TIMEOUT_LOWERED = 500;
  localparam int TIMEOUT_REACTION = 40;

  task automatic lower_timeout(input int chirps);
    logic [31:0] timeout;
    logic [2:0] state;
    longint written;
    read_register(REG_FLUSH_TIMEOUT, timeout);
    wait_chirps_ended(0, chirps, 6000);
    while (cycle < last_end_cycle[0] + TIMEOUT_IDLE) begin
      @(posedge clk_core);
    end
    read_state(0, state);
    if (state != STATE_RUN || spectra_done[0] != chirps - 1) begin
      fail($sformatf("FLUSH_TIMEOUT %0d: channel 0 in state %0d with %0d spectra %0d cycles after chirp %0d",
                     timeout, state, spectra_done[0], TIMEOUT_IDLE, chirps - 1));
    end
    write_register(REG_FLUSH_TIMEOUT, 32'(TIMEOUT_LOWERED));
    written = write_commit_cycle;
    do begin
      read_state(0, state);
    end while (state != STATE_FLUSH && cycle < written + TIMEOUT_REACTION);
    if (state != STATE_FLUSH) begin
      fail($sformatf("FLUSH_TIMEOUT lowered from %0d to %0d after %0d idle cycles: no flush %0d cycles later",
                     timeout, TIMEOUT_LOWERED, TIMEOUT_IDLE, cycle - written));
    end else begin
      $display("FLUSH_TIMEOUT lowered from %0d to %0d: channel 0 reads FLUSH %0d cycles after the write", timeout,
               TIMEOUT_LOWERED, cycle - written);
    end
    wait_spectra(0, chirps, 3000);
  endtask

  task automatic test_timeout_lowered();
    clear_checker();
    source_copy(0, 0, 0, 2);
    clear_link_counts(0);
    rate_check[0] = 1'b0;
    expect_spectrum(0, 0, 0);
    expect_spectrum(0, 1, 0);
    write_register(REG_FLUSH_TIMEOUT, 32'd5000);
    source_start(0, 0, BINS);
    enable_channels(4'h1);
    lower_timeout(1);
    write_register(REG_FLUSH_TIMEOUT, 32'd0);
    source_end[0] = 2 * BINS;
    lower_timeout(2);
    close_run(4'h1);
  endtask

  localparam int ABORTED_BEATS = 9;

  // A short chirp of full-scale X-only beats at source word "at", with its tlast on the last beat
  task automatic aborted_copy(input int c, input int at);
    for (int i = 0; i < ABORTED_BEATS; i++) begin
      source_beat[c * SOURCE_WORDS + at + i] = {i == ABORTED_BEATS - 1, 32'h0000_0000, 32'h7000_7000};
    end
  endtask

  // FLUSH of link 2 while its chirp number "chirp" (counted at the link) is issued, then an ABORT while
  // the first three beats of the copy at source word "copy" wait in the FIFO
  task automatic abort_waiting_copy(input int chirp, input int copy);
    logic [31:0] status;
    wait_position(2, chirp, 300, 8000);
    write_register(REG_COMMAND, 32'h04);
    wait_position(2, chirp + 1, 3, 4000);
    if (source_next[2] != copy + 3) begin
      fail($sformatf("link 2 at source word %0d, not 3 beats into the copy at %0d", source_next[2], copy));
    end
    repeat (30) @(posedge clk_core);
    read_register(REG_STATUS, status);
    if (status[8:6] !== STATE_FLUSH) begin
      fail($sformatf("channel 2 not in FLUSH with the copy after link chirp %0d waiting: STATUS %08h", chirp, status));
    end
    write_register(REG_COMMAND, 32'h40);
    repeat (30) @(posedge clk_core);
  endtask

  // FLUSH and ABORT between chirps, ABORT in mid-chirp
  task automatic test_flush_abort();
    load_case("workload");
    prepare_case_links(case_mask);
    configure_case();
    write_register(REG_FLUSH_TIMEOUT, 32'd0);
    source_end[0] = 3 * BINS;
    source_end[1] = 2 * BINS;
    rate_check[3] = 1'b1;

    // Link 2 sends a short copy before chirps 2 and 3, each to be aborted before any of it is issued. A copy
    // is nine strong X-only beats, so that any beat of it issued would pull the coefficients of bins 0 to 2
    // far from the model's. The two copies start in different entries of the partition's input FIFO.
    source_copy(2, 0, 0, 2);
    aborted_copy(2, 2 * BINS);
    source_copy(2, 2 * BINS + ABORTED_BEATS, 2, 1);
    aborted_copy(2, 3 * BINS + ABORTED_BEATS);
    source_copy(2, 3 * BINS + 2 * ABORTED_BEATS, 3, case_chirps - 3);
    source_start(2, 0, 2 * BINS + 3);
    enable_channels(4'hF);

    fork
      // FLUSH on link 0 between chirps
      begin
        logic [2:0] state;
        bit seen_flush;
        wait_chirps_ended(0, 3, 8000);
        repeat (LONG_PAUSE) @(posedge clk_core);
        limit_spectrum(0, 2, 0);
        write_register(REG_COMMAND, 32'h01);

        // no input during the flush of 512 bins, once the command has had time to arrive
        refuse_from[0] = cycle + 24;
        refuse_until[0] = cycle + 1800;
        source_end[0] = case_chirps * BINS;
        seen_flush = 1'b0;
        for (int i = 0; i < 20 && !seen_flush; i++) begin
          read_state(0, state);
          seen_flush = (state == STATE_FLUSH);
        end
        if (!seen_flush) begin
          fail("FLUSH command: channel 0 never seen in FLUSH");
        end else begin
          $display("channel 0 reads FLUSH at cycle %0d, command answered at cycle %0d", cycle, write_response_cycle);
        end
        wait_spectra(0, 3, 4000);
      end

      // ABORT on link 1 between chirps takes nothing away, and a FLUSH_TIMEOUT of 0 never flushes
      begin
        logic [2:0] state;
        wait_chirps_ended(1, 2, 8000);
        repeat (LONG_PAUSE) @(posedge clk_core);
        read_state(1, state);
        if (state != STATE_RUN || spectra_done[1] != 1) begin
          fail($sformatf("channel 1 idle with FLUSH_TIMEOUT 0: state %0d, %0d spectra", state, spectra_done[1]));
        end
        limit_spectrum(1, 1, 0);
        write_register(REG_COMMAND, 32'h20);
        repeat (100) @(posedge clk_core);
        source_end[1] = case_chirps * BINS;
      end

      // FLUSH on link 2 while chirp 1 is issued, so the first three beats of the next copy wait in the FIFO
      // during the flush. An ABORT then discards the whole copy, and the chirp that follows is exact. The
      // FIFO is kept part full so that its write pointer is clear of the copy's first entry. The same
      // again with chirp 2 and the second copy, then an ABORT of chirp 4 in mid-chirp, input discarded
      // through the chirp's tlast.
      begin
        abort_waiting_copy(1, 2 * BINS);
        source_end[2] = 3 * BINS + ABORTED_BEATS + 3;
        abort_waiting_copy(3, 3 * BINS + ABORTED_BEATS);
        source_end[2] = case_chirps * BINS + 2 * ABORTED_BEATS;

        wait_position(2, 6, 200, 10000);
        limit_spectrum(2, 3, 150);
        drop_spectra_from(2, 4);
        expect_spectrum(2, 5, 0);
        write_register(REG_COMMAND, 32'h40);
      end
    join

    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, case_chirps + ((c == 2) ? 2 : 0), case_chirps * 2600 + 6000);
    end
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, expect_count[c], 8000);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_registers(c, case_chirps - 1, c != 2, c != 2);
    end
    expect_register(channel_register(2, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd3, 16'(case_chirps - 1)},
                    "chirp counts after three ABORTs");
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h0, "ABORT sets no length error");
    close_run(case_mask);
  endtask

  // An ABORT swept in steps of one cycle across the arrival of a chirp's tlast. Link 2 holds back the last
  // three beats of every chirp and releases them "lead" cycles before the ABORT write starts, so that the
  // tlast enters the input FIFO behind beats of its chirp that are not yet issued. Each chirp is then
  // either dropped or kept whole, and no length error may follow in either case.
  localparam int HELD_BEATS = 3;
  localparam int ABORT_LEADS = 24;

  task automatic test_abort_at_tlast();
    logic [31:0] counts_before;
    logic [31:0] counts_after;
    int kept;
    int dropped;

    clear_checker();
    rate_check[2] = 1'b0;
    read_register(channel_register(2, REG_CH_CHIRPS), counts_before);
    for (int k = 0; k < ABORT_LEADS; k++) begin
      source_copy(2, k * BINS, k % case_chirps, 1);
      expect_spectrum(2, k % case_chirps, 0);
    end
    clear_link_counts(2);
    source_start(2, 0, BINS - HELD_BEATS);
    enable_channels(4'h4);

    for (int k = 0; k < ABORT_LEADS; k++) begin
      wait_beats(2, k * BINS + BINS - HELD_BEATS, 4000);
      repeat (100) @(posedge clk_core);

      // Both steps start on a clk_cfg edge, so that the lead moves the tlast against the ABORT one cycle
      // at a time.
      @(posedge clk_cfg);
      source_end[2] = (k + 1) * BINS;
      repeat (ABORT_LEADS - k) @(posedge clk_core);
      write_register(REG_COMMAND, 32'h40);
      wait_chirps_ended(2, k + 1, 1000);
      repeat (60) @(posedge clk_core);
      if (k + 1 < ABORT_LEADS) begin
        source_end[2] = (k + 2) * BINS - HELD_BEATS;
      end
    end

    // every chirp kept gives one spectrum
    write_register(REG_COMMAND, 32'h04);
    repeat (3000) @(posedge clk_core);
    read_register(channel_register(2, REG_CH_CHIRPS), counts_after);
    kept = int'(counts_after[15:0]) - int'(counts_before[15:0]);
    dropped = int'(counts_after[31:16]) - int'(counts_before[31:16]);
    $display("ABORT across the tlast: %0d chirps kept, %0d dropped", kept, dropped);
    if (kept + dropped != ABORT_LEADS || kept == 0 || dropped == 0) begin
      fail($sformatf("ABORT across the tlast: %0d chirps kept and %0d dropped of %0d", kept, dropped,
                     ABORT_LEADS));
    end
    expect_count[2] = kept;
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h0, "no length error from an ABORT at a tlast");
    close_run(4'h4);
  endtask

  // Early and missing tlast
  task automatic test_length();
    load_case("workload");
    configure_case();

    // link 0: tlast on bin 300 of chirp 2
    source_copy(0, 0, 0, 2);
    source_copy(0, 2 * BINS, 2, 1);
    source_set_last(0, 2 * BINS + 300, 1'b1);
    source_copy(0, 2 * BINS + 301, 3, case_chirps - 3);
    source_start(0, 0, 2 * BINS + 301 + (case_chirps - 3) * BINS);
    expect_spectrum(0, 0, BINS);
    expect_spectrum(0, 1, 300);
    for (int k = 3; k < case_chirps; k++) begin
      expect_spectrum(0, k, 0);
    end

    // link 1: no tlast on bin 511 of chirp 2, chirp 3 discarded
    source_copy(1, 0, 0, case_chirps);
    source_set_last(1, 3 * BINS - 1, 1'b0);
    source_start(1, 0, case_chirps * BINS);
    expect_spectrum(1, 0, BINS);
    expect_spectrum(1, 1, BINS - 1);
    for (int k = 4; k < case_chirps; k++) begin
      expect_spectrum(1, k, 0);
    end

    // link 2: a one-bin chirp between chirps 1 and 2
    source_copy(2, 0, 0, 2);
    source_beat[2 * SOURCE_WORDS + 2 * BINS] = {1'b1, 64'h0100_0200_0300_0400};
    source_copy(2, 2 * BINS + 1, 2, case_chirps - 2);
    source_start(2, 0, case_chirps * BINS + 1);
    expect_spectrum(2, 0, BINS);
    for (int k = 1; k < case_chirps; k++) begin
      expect_spectrum(2, k, 0);
    end

    // link 3 unchanged
    source_copy(3, 0, 0, case_chirps);
    source_start(3, 0, case_chirps * BINS);
    expect_chirps(3, 0, case_chirps);
    rate_check[3] = 1'b1;

    enable_channels(4'hF);
    wait_chirps_ended(0, case_chirps, case_chirps * 2600 + 4000);
    wait_chirps_ended(1, case_chirps - 1, case_chirps * 2600 + 4000);
    wait_chirps_ended(2, case_chirps + 1, case_chirps * 2600 + 4000);
    wait_chirps_ended(3, case_chirps, case_chirps * 2600 + 4000);
    flush_after_gap(case_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, expect_count[c], 8000);
      check_channel_registers(c, case_chirps - 1, c == 3, 1'b0);
    end

    expect_register(channel_register(0, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd1, 16'(case_chirps - 1)},
                    "chirp counts after early tlast");
    expect_register(channel_register(1, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd1, 16'(case_chirps - 2)},
                    "chirp counts after missing tlast");
    expect_register(channel_register(2, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd1, 16'(case_chirps)},
                    "chirp counts after one-bin chirp");
    expect_register(channel_register(3, REG_CH_CHIRPS), 32'hFFFF_FFFF, {16'd0, 16'(case_chirps)},
                    "chirp counts without errors");

    // sticky, cleared bit by bit
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h7, "LENGTH_ERROR");
    write_register(REG_LENGTH_ERROR, 32'h1);
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h6, "LENGTH_ERROR after clearing bit 0");
    write_register(REG_LENGTH_ERROR, 32'h6);
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'h0, "LENGTH_ERROR cleared");
    close_run(case_mask);
  endtask

  // Runts of c + 1 beats on link c, right after INIT, after a core reset that cuts chirp X and after a flush,
  // each followed at once by a whole chirp. That chirp starts from the entries that the runt wrote, so Y and Z
  // are compared exactly.
  task automatic runt_pass();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_chirps(c, 0, 2);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_position(c, 1, 300, 8000);
    end
    write_register(REG_COMMAND, 32'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_chirps_ended(c, 4, 12000);
    end
    flush_after_gap(4'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_spectra(c, 2, 8000);
    end
  endtask

  task automatic test_runts();
    int runt_start [CHANNELS];
    load_case("runts");
    configure_case();
    write_register(REG_FLUSH_TIMEOUT, 32'd0);
    write_register(REG_LENGTH_ERROR, 32'hF);
    for (int c = 0; c < CHANNELS; c++) begin
      runt_start[c] = case_chirp_end(c, 0) + 1 - (case_chirp_end(c, 2) - case_chirp_end(c, 1));
      source_copy_words(c, 0, 0, case_words[c]);
      rate_check[c] = 1'b0;
    end

    // right after INIT
    clear_checker();
    for (int c = 0; c < CHANNELS; c++) begin
      clear_link_counts(c);
      source_start(c, runt_start[c], case_words[c]);
    end
    enable_channels(4'hF);
    runt_pass();

    // cut by a core reset
    clear_checker();
    for (int c = 0; c < CHANNELS; c++) begin
      clear_link_counts(c);
      source_start(c, 0, runt_start[c]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_beats(c, runt_start[c], 4000);
    end
    #(0.1);
    fork
      pulse_core_reset(16);
      begin
        repeat (4) @(posedge clk_core);
        for (int c = 0; c < CHANNELS; c++) begin
          clear_link_counts(c);
          source_start(c, runt_start[c], case_words[c]);
        end
      end
    join
    runt_pass();
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel_registers(c, 1, 1'b1, 1'b1);
    end
    expect_register(REG_LENGTH_ERROR, 32'hF, 32'hF, "length errors of the runts");
    close_run(4'hF);
  endtask

  // Run selection

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "idle": watchdog_cycles = 10000;
      "commands": watchdog_cycles = 160000;
      "channels": watchdog_cycles = 90000;
      "length": watchdog_cycles = 80000;
      "flush_abort": watchdog_cycles = 120000;
      "stalls": watchdog_cycles = 120000;
      "one_channel": watchdog_cycles = 90000;
      default: watchdog_cycles = 60000;
    endcase

    reset_both();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "one_channel": test_one_channel();
      "stalls": begin
        test_stalls();
        test_slow_sink();
        test_stopped_sink();
      end
      "resets": test_resets();
      "commands": test_commands();
      "registers": begin
        test_address_map();
        reset_both();
        test_registers();
      end
      "channels": begin
        test_channels();
        test_reorder_load();
        test_timeout_lowered();
      end
      "flush_abort": begin
        test_flush_abort();
        test_abort_at_tlast();
      end
      "length": begin
        test_length();
        test_runts();
      end
      "params": begin
        load_case("params");
        run_case(1'b1);
        close_run(case_mask);
      end
      "angles": begin
        load_case("angles");
        run_case(1'b0);
        close_run(case_mask);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
