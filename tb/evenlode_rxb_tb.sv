// ------------------------------------------------------------------
// evenlode_rxb_tb.sv  self-checking top-level testbench of evenlode_rxb
// ------------------------------------------------------------------

`timescale 1ns/1ps

module evenlode_rxb_tb;

  import rxb_tb_pkg::*;

  // ----------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------

  localparam int  MAX_SAMPLES   = 262144;
  localparam int  MAX_CHIPS     = 32768;
  localparam int  MAX_WORDS     = 4096;
  localparam int  MAX_FRAMES    = 64;
  localparam int  MAX_CONFIG    = 64;
  localparam int  PRINT_LIMIT   = 20;
  localparam int  DRAIN_CYCLES  = 100000;
  localparam int  SETTLE_CYCLES = 600;
  localparam real PORT_MBPS     = 7.7;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real  period_ns = 7.843;
  logic clk       = 1'b0;
  logic ring_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk starts off the clk grid, since the two clocks are asynchronous.
  initial begin
    #(13.7);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  // RXB_TB_DUAL selects the two-engine derivative, which has the same ports.
`ifdef RXB_TB_DUAL
  `define RXB_TB_TOP evenlode_rxb_dual
  localparam int ENGINES = 2;
`else
  `define RXB_TB_TOP evenlode_rxb
  localparam int ENGINES = 1;
`endif

  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic [11:0] smp_i         = '0;
  logic [11:0] smp_q         = '0;
  logic        smp_valid     = 1'b0;
  logic        chip_out;
  logic        chip_strobe;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_ready     = 1'b1;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;
  int          ring_errors;

  `RXB_TB_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .chip_out       (chip_out),
    .chip_strobe    (chip_strobe),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rxb_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .errors         (ring_errors)
  );

  rxb_tb_stream_check stream_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_last    (dec_last),
    .dec_ready   (dec_ready),
    .chip_out    (chip_out),
    .chip_strobe (chip_strobe)
  );

  // ----------------------------------------------------------------
  // Cycle counter
  // ----------------------------------------------------------------

  longint core_cycles = 0;

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  // ----------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------

  string test_name = "workload";
  bit    busy      = 1'b0;
  int    errors    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ring_errors;
    $display("FIGURE cycles %0d", core_cycles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (%0d on the ring)", test_name, total, ring_errors);
    end
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  realtime deadline = 1.0e6;

  task automatic arm_watchdog(input longint cycles);
    deadline = $realtime + cycles * period_ns;
  endtask

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > deadline) begin
        $display("BENCH FAIL %s: watchdog expired at %0t", test_name, $realtime);
        $fatal(1, "watchdog");
      end
    end
  end

  // ----------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------

  string       case_name = "none";
  logic [31:0] meta           [16];
  logic [39:0] config_words   [MAX_CONFIG];
  logic [23:0] samples        [MAX_SAMPLES];
  logic [0:0]  chips_expected [MAX_CHIPS];
  logic [31:0] words_expected [MAX_WORDS];
  logic [31:0] frame_ends     [MAX_FRAMES];

  int sample_count = 0;
  int spacing      = 4;
  int config_count = 0;
  int chip_total   = 0;
  int word_total   = 0;
  int frame_total  = 0;

  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name    = name;
    meta         = '{default: '0};
    config_words = '{default: '0};
    frame_ends   = '{default: '1};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "chips.hex"}, chips_expected);
    $readmemh({folder, "decoded.hex"}, words_expected);
    if (meta[5] != 0)
      $readmemh({folder, "frame_ends.hex"}, frame_ends, 0, meta[5] - 1);

    sample_count = meta[0];
    spacing      = meta[1];
    config_count = meta[2];
    chip_total   = meta[3];
    word_total   = meta[4];
    frame_total  = meta[5];

    if (sample_count == 0 || sample_count > MAX_SAMPLES || spacing < 4 || config_count > MAX_CONFIG ||
        chip_total > MAX_CHIPS || word_total > MAX_WORDS || frame_total > MAX_FRAMES ||
        word_total != frame_total * FRAME_WORDS)
      fail($sformatf("case %s: meta.hex out of range", name));

    $display("case %s: %0d samples every %0d cycles, %0d writes, %0d chips, %0d words",
             name, sample_count, spacing, config_count, chip_total, word_total);
  endtask

  function automatic logic [31:0] case_config_value(input logic [7:0] address, input logic [2:0] engine_bits);
    logic [31:0] value;
    value = reset_value(address, engine_bits);
    for (int k = 0; k < config_count; k++) begin
      if (config_words[k][39:32] == address)
        value = config_words[k][31:0];
    end
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Chip checker
  // ----------------------------------------------------------------

  int         chip_count      = 0;
  int         chip_mismatches = 0;
  bit         chips_checked   = 1'b1;
  logic [0:0] chips_out [MAX_CHIPS];

  // A case judged against the transmitter collects its chips and words,
  // which are compared once its pass has ended.
  bit judged = 1'b0;

  always @(posedge clk) begin
    if (rst_n && chip_strobe) begin
      if (judged) begin
        if (chip_count < chip_total && chip_out !== chips_expected[chip_count][0])
          chip_mismatches++;
        if (chip_count < MAX_CHIPS)
          chips_out[chip_count] = chip_out;
      end else if (chips_checked && chip_count >= chip_total)
        fail($sformatf("%s: chip %0d beyond the %0d expected", case_name, chip_count, chip_total));
      else if (chips_checked && chip_out !== chips_expected[chip_count][0])
        fail($sformatf("%s: chip %0d expected %0d, got %0d",
                       case_name, chip_count, chips_expected[chip_count][0], chip_out));
      chip_count++;
    end
  end

  // ----------------------------------------------------------------
  // Decoded word checker
  // ----------------------------------------------------------------

  bit          subsequence    = 1'b0;
  int          word_count     = 0;
  int          frames_out     = 0;
  int          model_frame    = 0;
  int          frames_missing = 0;
  logic [31:0] frame_words [FRAME_WORDS];
  logic [31:0] words_out   [MAX_WORDS];
  realtime     frame_start_times [$];
  realtime     frame_end_times   [$];
  int          frame_sources     [$];

  function automatic void match_frame();
    int found;
    found = -1;
    for (int f = model_frame; f < frame_total && found < 0; f++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (frame_words[w] !== words_expected[f * FRAME_WORDS + w])
          same = 1'b0;
      end
      if (same)
        found = f;
    end
    if (found < 0) begin
      fail($sformatf("%s: output frame %0d matches no model frame from %0d on",
                     case_name, frames_out, model_frame));
    end else begin
      frames_missing += found - model_frame;
      model_frame     = found + 1;
    end
    frame_sources.push_back(found);
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic last);
    int position;
    position = word_count % FRAME_WORDS;

    if (position == 0)
      frame_start_times.push_back($realtime);

    if (last !== (position == FRAME_WORDS - 1))
      fail($sformatf("%s: word %0d has dec_last %0d", case_name, word_count, last));

    if (judged) begin
      if (word_count < MAX_WORDS)
        words_out[word_count] = data;
    end else if (subsequence) begin
      frame_words[position] = data;
      if (position == FRAME_WORDS - 1)
        match_frame();
    end else if (word_count >= word_total) begin
      fail($sformatf("%s: word %0d beyond the %0d expected", case_name, word_count, word_total));
    end else if (data !== words_expected[word_count]) begin
      fail($sformatf("%s: frame %0d word %0d expected 0x%08h, got 0x%08h", case_name,
                     word_count / FRAME_WORDS, position, words_expected[word_count], data));
    end

    if (position == FRAME_WORDS - 1) begin
      if (!subsequence)
        frame_sources.push_back(frames_out);
      frames_out++;
      frame_end_times.push_back($realtime);
    end
    word_count++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready)
      take_word(dec_data, dec_last);
  end

  task automatic begin_pass();
    chip_count      = 0;
    chip_mismatches = 0;
    word_count      = 0;
    frames_out      = 0;
    model_frame     = 0;
    frames_missing  = 0;
    sample_index    = 0;
    frame_start_times.delete();
    frame_end_times.delete();
    frame_sources.delete();
    frame_full_times.delete();
  endtask

  // ----------------------------------------------------------------
  // Consumer readiness
  // ----------------------------------------------------------------

  bit          random_ready = 1'b0;
  logic [31:0] ready_state  = 32'h1;

  always @(posedge clk) begin
    if (random_ready) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      dec_ready <= ready_state[1:0] != 2'b00;
    end
  end

  // ----------------------------------------------------------------
  // Sample source
  // ----------------------------------------------------------------

  int      sample_index = 0;
  bit      feeding      = 1'b0;
  bit      feed_abort   = 1'b0;
  realtime frame_full_times [$];

  // Each sample is driven just after an edge and taken at the next one.
  task automatic strobe(input logic [23:0] sample, input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    smp_valid      = 1'b1;
    {smp_q, smp_i} = sample;
    @(posedge clk);
    #(DRIVE_DELAY);
    smp_valid      = 1'b0;
    repeat (cycles - 2) @(posedge clk);
  endtask

  // A frame's buffer is full once its last code symbol is taken.
  task automatic feed_samples(input int first = 0, input int last = -1);
    int stop;
    stop       = (last < 0) ? sample_count : last + 1;
    feeding    = 1'b1;
    feed_abort = 1'b0;
    for (sample_index = first; sample_index < stop && !feed_abort; sample_index++) begin
      strobe(samples[sample_index], spacing);
      if (frame_full_times.size() < frame_total && sample_index == frame_ends[frame_full_times.size()])
        frame_full_times.push_back($realtime);
    end
    feeding = 1'b0;
  endtask

  task automatic strobe_garbage(input int count);
    for (int k = 0; k < count; k++)
      strobe(24'($urandom), 4);
  endtask

  // ----------------------------------------------------------------
  // Resets and configuration
  // ----------------------------------------------------------------

  logic [2:0] engine_bits = 3'b111;

  // Resets fall after time 0, so that a random start state sees an edge.
  task automatic start_run();
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);

    #(17.0);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring.wait_release();

    // Engines that do not exist read 0 in ENGINE_MASK.
    begin
      logic [31:0] mask;
      ring.read(ADDR_ENGINE_MASK, mask);
      if (mask != (32'h1 << ENGINES) - 1)
        fail($sformatf("ENGINE_MASK reset value 0x%08h with %0d engines", mask, ENGINES));
      engine_bits = mask[2:0];
      $display("engine mask after reset 0x%0h", engine_bits);
    end
  endtask

  task automatic write_case_config();
    for (int k = 0; k < config_count; k++)
      ring.write(config_words[k][39:32], config_words[k][31:0]);
  endtask

  task automatic wait_config();
    #(CONFIG_WAIT);
  endtask

  task automatic check_config(input string where, input bit case_values);
    for (int address = 0; address < CONFIG_COUNT; address++) begin
      logic [31:0] expected;
      expected = case_values ? case_config_value(address, engine_bits) & field_mask(address, engine_bits)
                             : reset_value(address, engine_bits);
      ring.read_expect(address, expected, where);
    end
  endtask

  // ----------------------------------------------------------------
  // Pass completion and status
  // ----------------------------------------------------------------

  task automatic wait_outputs(input int words, input int chips);
    int waited;
    waited = 0;
    while ((word_count < words || chip_count < chips) && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic check_counts();
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));
    if (word_count != word_total)
      fail($sformatf("%s: %0d decoded words, expected %0d", case_name, word_count, word_total));
  endtask

  // Status copies may lag the core by up to the configuration wait.
  task automatic check_status(input int received, input int dropped, input int decoded);
    #(CONFIG_WAIT);
    ring.read_expect(ADDR_FRAMES_RECEIVED, received,     case_name);
    ring.read_expect(ADDR_FRAMES_DROPPED,  dropped,      case_name);
    ring.read_expect(ADDR_FRAMES_DECODED,  decoded,      case_name);
    ring.read_expect(ADDR_SYNC_STATUS,     meta[8],      case_name);
    ring.read_expect(ADDR_CODE_PHASE,      meta[9],      case_name);
  endtask

  task automatic run_pass();
    arm_watchdog(sample_count * spacing + 2 * DRAIN_CYCLES);
    begin_pass();
    feed_samples();
    wait_outputs(word_total, chip_total);
    check_counts();
    check_status(meta[7], meta[6], frame_total);
  endtask

  task automatic report_rate(output real rate);
    real bits;
    real span;
    rate = 0.0;
    if (frame_end_times.size() < 2) begin
      fail("fewer than two frames for the decoded rate");
      return;
    end
    bits = (frame_end_times.size() - 1) * FRAME_BITS;
    span = frame_end_times[$] - frame_end_times[0];
    rate = bits * 1000.0 / span;
    $display("FIGURE decoded_rate_mbps %0.3f", rate);
  endtask

  // ----------------------------------------------------------------
  // Frame timing
  // ----------------------------------------------------------------

  // Cycles from a frame's dispatch to its last word with dec_ready high: the
  // engine's frame cycles, the loader's symbol latency and the packer's tail.
  localparam int DECODE_MIN     = 28000;
  localparam int DECODE_MAX     = FRAME_LIMIT + 1000;

  // A decoded frame held in its engine leaves within READOUT_CYCLES of the
  // release, and a mask write reaches the core within MASK_CYCLES (3 us).
  localparam int READOUT_CYCLES = 2000;
  localparam int MASK_CYCLES    = 400;
  localparam int BUSY_CYCLES    = 3000;

  // The 16 half-iterations alone take 30,400 cycles, so no frame leaves
  // sooner after its dispatch.
  localparam int DECODE_FLOOR   = 30400;

  function automatic realtime cycles_ns(input longint cycles);
    return cycles * period_ns;
  endfunction

  task automatic wait_until(input realtime at);
    if (at > $realtime)
      #(at - $realtime);
    @(negedge clk);
  endtask

  task automatic wait_full(input int frame, output realtime at);
    wait (frame_full_times.size() > frame);
    at = frame_full_times[frame];
  endtask

  function automatic realtime frame_end(input int frame);
    foreach (frame_sources[k]) begin
      if (frame_sources[k] == frame)
        return frame_end_times[k];
    end
    return -1.0;
  endfunction

  function automatic realtime frame_start(input int frame);
    foreach (frame_sources[k]) begin
      if (frame_sources[k] == frame)
        return frame_start_times[k];
    end
    return -1.0;
  endfunction

  // Cycles from the last word of a frame to the first word of the next
  function automatic longint handover_cycles(input int frame);
    return longint'((frame_start(frame + 1) - frame_end(frame)) / period_ns);
  endfunction

  function automatic void check_frame_end(input int frame, input realtime from, input int earliest,
                                          input int latest, input string what);
    realtime at;
    at = frame_end(frame);
    if (at >= 0.0)
      $display("%s: frame %0d %s left %0d cycles after %0t", case_name, frame, what,
               longint'((at - from) / period_ns), from);
    if (at < 0.0)
      fail($sformatf("%s: frame %0d %s never left", case_name, frame, what));
    else if (at < from + cycles_ns(earliest) || at > from + cycles_ns(latest))
      fail($sformatf("%s: frame %0d %s left %0d cycles after %0t, expected %0d to %0d", case_name, frame,
                     what, longint'((at - from) / period_ns), from, earliest, latest));
  endfunction

  // Output in model order, less the frames that were dropped
  task automatic check_sources(input int dropped [$]);
    int expected [$];
    for (int f = 0; f < frame_total; f++) begin
      if (!(f inside {dropped}))
        expected.push_back(f);
    end
    if (frame_sources != expected)
      fail($sformatf("%s: output frames %p, expected %p", case_name, frame_sources, expected));
  endtask

  // Output in model order from frame 0, with none dropped
  task automatic check_order(input int count);
    int expected [$];
    for (int f = 0; f < count; f++)
      expected.push_back(f);
    if (frame_sources != expected)
      fail($sformatf("%s: output frames %p, expected %p", case_name, frame_sources, expected));
  endtask

  task automatic check_frame_counts(input int received, input int dropped, input int decoded,
                                    input string where);
    #(CONFIG_WAIT);
    ring.read_expect(ADDR_FRAMES_RECEIVED, received, where);
    ring.read_expect(ADDR_FRAMES_DROPPED,  dropped,  where);
    ring.read_expect(ADDR_FRAMES_DECODED,  decoded,  where);
  endtask

  // Frames first and first + 1 fill both buffers while no engine is enabled.
  // The feed stops there, before the next frame finds no free buffer.
  task automatic fill_both_buffers(input int first);
    feed_samples(first == 0 ? 0 : frame_ends[first - 1] + 1, frame_ends[first + 1]);
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
  endtask

  // Frame 0 stops on dec_* after 20 words, so engine 0 keeps it, and the
  // wait after frame 1 is full lets engine 1 start on it.
  task automatic hold_engines_busy(output realtime second_full);
    wait (word_count >= 20);
    @(negedge clk);
    dec_ready = 1'b0;
    wait_full(1, second_full);
    wait_until(second_full + cycles_ns(BUSY_CYCLES));
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  task automatic test_case(input string name);
    load_case(name);
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();
    run_pass();
  endtask

  // ----------------------------------------------------------------
  // Cases judged against the transmitter
  // ----------------------------------------------------------------

  localparam int JUDGE_FRAMES       = 1;
  localparam int JUDGE_CHIPS        = 2;
  localparam int JUDGE_CHIP_OFFSETS = 4;
  localparam int CHIP_OFFSETS       = 5;

  logic [31:0] criteria    [2];
  logic [31:0] code_phases [CHIP_OFFSETS];

  // Each output frame is compared with its nearest transmitted frame. Frames
  // before the case's first judged frame may be missing or wrong.
  task automatic judge_frames();
    bit          found_frame [MAX_FRAMES];
    int          first;
    int          output_frames;
    int          found;
    int          wrong;
    int          wrong_bits;
    int          latest;
    logic [31:0] status;
    logic [31:0] received;

    first         = criteria[1];
    output_frames = (word_count < MAX_WORDS ? word_count : MAX_WORDS) / FRAME_WORDS;
    found_frame   = '{default: 1'b0};
    wrong         = 0;
    wrong_bits    = 0;
    latest        = -1;
    for (int o = 0; o < output_frames; o++) begin
      int nearest;
      int fewest;
      int fewest_bits;
      nearest     = -1;
      fewest      = FRAME_WORDS + 1;
      fewest_bits = 0;
      for (int f = 0; f < frame_total; f++) begin
        int differ;
        int differ_bits;
        differ      = 0;
        differ_bits = 0;
        for (int w = 0; w < FRAME_WORDS; w++) begin
          if (words_out[o * FRAME_WORDS + w] !== words_expected[f * FRAME_WORDS + w])
            differ++;
          differ_bits += $countones(words_out[o * FRAME_WORDS + w] ^ words_expected[f * FRAME_WORDS + w]);
        end
        if (differ < fewest) begin
          fewest      = differ;
          fewest_bits = differ_bits;
          nearest     = f;
        end
      end
      if (nearest >= first) begin
        wrong      += fewest;
        wrong_bits += fewest_bits;
        if (fewest == 0 && nearest <= latest)
          fail($sformatf("%s: output frame %0d is transmitted frame %0d, which came out after frame %0d",
                         case_name, o, nearest, latest));
        if (fewest == 0) begin
          found_frame[nearest] = 1'b1;
          latest = nearest > latest ? nearest : latest;
        end
      end
    end
    found = 0;
    for (int f = first; f < frame_total; f++)
      found += found_frame[f];

    ring.read(ADDR_SYNC_STATUS, status);
    ring.read(ADDR_FRAMES_RECEIVED, received);
    $display("%s: frames found %0d of %0d from frame %0d on, %0d output frames, %0d words (%0d bits) wrong, %s",
             case_name, found, frame_total - first, first, output_frames, wrong, wrong_bits,
             $sformatf("SYNC_STATUS 0x%08h, FRAMES_RECEIVED %0d", status, received));

    if (found != frame_total - first)
      fail($sformatf("%s: frames found %0d of the %0d sent from frame %0d on", case_name, found,
                     frame_total - first, first));
    if (wrong != 0)
      fail($sformatf("%s: %0d words wrong in %0d output frames against the transmitted frames", case_name,
                     wrong, output_frames));
    if (status !== meta[8])
      fail($sformatf("%s: SYNC_STATUS 0x%08h (locked %0d, inverted %0d, miss count %0d), expected 0x%08h",
                     case_name, status, status[0], status[1], status[11:8], meta[8]));
    if (received > frame_total || received < frame_total - first)
      fail($sformatf("%s: FRAMES_RECEIVED %0d, expected the %0d frames sent", case_name, received, frame_total));
  endtask

  // The regenerated chips from the fifth after the first integration on,
  // each against the chip sent at that count
  task automatic judge_chips();
    logic [31:0] phase;

    ring.read(ADDR_CODE_PHASE, phase);
    $display("%s: %0d chip strobes of %0d sent, %0d differing, CODE_PHASE 0x%08h of 0x%08h",
             case_name, chip_count, chip_total, chip_mismatches, phase, meta[9]);

    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chip strobes, expected the %0d chips sent over the regenerated span", case_name,
                     chip_count, chip_total));
    if (chip_mismatches != 0)
      fail($sformatf("%s: %0d of %0d regenerated chips differ from the chips sent", case_name, chip_mismatches,
                     chip_count < chip_total ? chip_count : chip_total));
    if (phase !== meta[9])
      fail($sformatf("%s: CODE_PHASE got 0x%08h, expected 0x%08h, the transmitted code phase", case_name, phase,
                     meta[9]));
  endtask

  // The count offset k is the transmitted chip in which an interval's last
  // sample lies, less the interval's count. CODE_PHASE must be the phase sent
  // at one offset from 0 to 4, and at that offset strobe c must carry chip
  // c + k of the file and the count must end k chips before offset 0's.
  task automatic judge_chip_offsets();
    logic [31:0] phase;
    int          offset;
    int          strobes;
    int          compared;
    int          differing;

    $readmemh({"tests/cases/", case_name, "/code_phases.hex"}, code_phases);
    ring.read(ADDR_CODE_PHASE, phase);
    offset = -1;
    for (int k = 0; k < CHIP_OFFSETS && offset < 0; k++) begin
      if (phase === code_phases[k])
        offset = k;
    end
    if (offset < 0) begin
      $display("%s: %0d chip strobes, CODE_PHASE 0x%08h at no count offset", case_name, chip_count, phase);
      fail($sformatf("%s: CODE_PHASE 0x%08h is the transmitted code phase at no count offset from 0 to %0d",
                     case_name, phase, CHIP_OFFSETS - 1));
      return;
    end

    strobes   = chip_total - (CHIP_OFFSETS - 1) - offset;
    compared  = 0;
    differing = 0;
    for (int c = 0; c < chip_count && c < MAX_CHIPS && c + offset < chip_total; c++) begin
      compared++;
      if (chips_out[c] !== chips_expected[c + offset][0])
        differing++;
    end
    $display("%s: count offset %0d, %0d chip strobes of %0d, %0d differing, CODE_PHASE 0x%08h",
             case_name, offset, chip_count, strobes, differing, phase);

    if (chip_count != strobes)
      fail($sformatf("%s: %0d chip strobes, expected %0d at count offset %0d", case_name, chip_count, strobes,
                     offset));
    if (differing != 0)
      fail($sformatf("%s: %0d of %0d regenerated chips differ from the chips sent at count offset %0d", case_name,
                     differing, compared, offset));
  endtask

  task automatic judge_case(input string name);
    load_case(name);
    $readmemh({"tests/cases/", name, "/criteria.hex"}, criteria);
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    judged = 1'b1;
    begin_pass();
    feed_samples();
    // The file runs four chips past the count at offset 0, which the largest
    // offset shortens by four more.
    if (criteria[0] & JUDGE_CHIP_OFFSETS)
      wait_outputs(word_total, chip_total - 2 * (CHIP_OFFSETS - 1));
    else
      wait_outputs(word_total, chip_total);
    #(CONFIG_WAIT);
    if (criteria[0] & JUDGE_FRAMES)
      judge_frames();
    if (criteria[0] & JUDGE_CHIPS)
      judge_chips();
    if (criteria[0] & JUDGE_CHIP_OFFSETS)
      judge_chip_offsets();
    judged = 1'b0;
  endtask

  // The symbol loop at two samples per symbol, 100 ppm fast, 100 ppm slow,
  // and half a symbol off over four frames, then the same clocks at 2.01
  // samples per symbol. Then five frames after 4,000 symbols at 0x7FC00000
  // and at 0x7FBFFFFF, 100 ppm slow, and at 0x55555556, 100 ppm slow with
  // noise. The pair cases follow at exactly two samples per symbol, with
  // erased code symbols, with ranging chips on the line whose edges fall
  // inside the symbols or on their edges, and with saturated soft symbols
  // and two inverted frames. The T4B code follows beside the data at 4 and
  // 8 samples a chip, from half the data's level to 7/8 of it, with its
  // edges inside the symbols. The next three carry noise at 0x7FC00000,
  // 0x7FBFFFFF and 0x7FA00000, 100 ppm slow. Two frames at the same noise
  // follow where the received clock moves a sample, at 0x7FBFFFFF and
  // 0x7FC00000 100 ppm slow and twice at 0x55555556 100 ppm fast.
  task automatic test_tracking();
    test_case("tracking");
    judge_case("symbol_fast");
    judge_case("symbol_slow");
    judge_case("symbol_half");
    judge_case("symbol_fast_2_01");
    judge_case("symbol_slow_2_01");
    judge_case("symbol_half_2_01");
    judge_case("symbol_pairs_slow");
    judge_case("symbol_border_slow");
    judge_case("symbol_three_noise");
    judge_case("pair_erasures");
    judge_case("pair_ranging");
    judge_case("pair_ranging_edges");
    judge_case("pair_saturated");
    judge_case("pair_t4b_half");
    judge_case("pair_t4b_four");
    judge_case("pair_t4b_seven_eighths");
    judge_case("pair_t4b_eight");
    judge_case("pair_noise_slow");
    judge_case("pair_noise_border");
    judge_case("pair_noise_lowest");
    judge_case("pair_moves_border");
    judge_case("pair_moves_slow");
    judge_case("three_moves_fast");
    judge_case("three_moves_other");
  endtask

  // The chip loop at two samples per chip and at 2.01, with the same three
  // clocks, then 18,000 chips at 0x7FBFFFFF and at 0x55555556 with noise,
  // both 100 ppm slow. The pair cases hold 18,000 chips at 0x80000000 and at
  // 0x7FC00000, 100 ppm slow, with data of +/-280 and +/-260 beside them,
  // and are judged at the count offset that CODE_PHASE gives.
  // Last, both loops run at 0xF1000000, where the two-sample mode holds its
  // sums to 15 bits.
  task automatic test_corr();
    test_case("corr");
    judge_case("chip_fast");
    judge_case("chip_slow");
    judge_case("chip_half");
    judge_case("chip_fast_2_01");
    judge_case("chip_slow_2_01");
    judge_case("chip_half_2_01");
    judge_case("chip_border_slow");
    judge_case("chip_three_noise");
    judge_case("pair_chips");
    judge_case("pair_chips_slow");
    test_case("saturation");
  endtask

  // Two engines or more keep up with the sample port. One engine falls
  // behind and drops frames, which FRAMES_DROPPED must account for.
  task automatic test_workload();
    logic [31:0] frame_cycles;
    logic [31:0] dropped;
    real         rate;

    load_case("sustained");
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    subsequence = 1'b1;
    begin_pass();
    feed_samples();
    #(CONFIG_WAIT);
    ring.read(ADDR_FRAMES_DROPPED, dropped);
    wait_outputs((frame_total - dropped) * FRAME_WORDS, chip_total);
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));
    frames_missing += frame_total - model_frame;
    $display("workload: %0d of %0d frames out, FRAMES_DROPPED %0d", frames_out, frame_total, dropped);
    if (frames_missing != dropped)
      fail($sformatf("%0d model frames missing from the output, FRAMES_DROPPED %0d", frames_missing, dropped));
    if (ENGINES >= 2 && dropped != 0)
      fail($sformatf("%0d frames dropped with %0d engines", dropped, ENGINES));
    check_status(frame_total - dropped, dropped, frame_total - dropped);

    report_rate(rate);
    if (ENGINES >= 2 && rate < PORT_MBPS)
      fail($sformatf("decoded rate %0.3f Mbit/s with %0d engines", rate, ENGINES));
    ring.read(ADDR_FRAME_CYCLES, frame_cycles);
    if (frame_cycles == 0)
      fail("FRAME_CYCLES reads 0 after decoding");
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE dropped_frames %0d", dropped);
  endtask

  // Setting the mask sends both full buffers out back to back. The second
  // load waits for the first, so the two decodes end one load apart, which
  // is as close as two engines can come to finishing together. Frames 0 and
  // 1 leave with dec_ready high, and frames 2 and 3 once both engines hold
  // their decoded frames.
  task automatic dispatch_back_to_back();
    realtime set_at [2];
    realtime released;

    load_case("engines");
    arm_watchdog(frame_ends[3] * spacing + 4 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_config();

    subsequence = 1'b1;
    begin_pass();

    // Pair leaving with dec_ready high
    fill_both_buffers(0);
    set_at[0] = $realtime;
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    wait_until(set_at[0] + CONFIG_WAIT + cycles_ns(BUSY_CYCLES));
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_config();

    // Pair held on dec_*
    fill_both_buffers(2);
    if (word_count != 2 * FRAME_WORDS)
      fail($sformatf("%0d words out before the second pair, expected %0d", word_count, 2 * FRAME_WORDS));
    dec_ready = 1'b0;
    set_at[1] = $realtime;
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    wait_until(set_at[1] + cycles_ns(FRAME_LIMIT + BUSY_CYCLES));
    dec_ready = 1'b1;
    released  = $realtime;

    wait_outputs(4 * FRAME_WORDS, 0);
    check_order(4);
    check_frame_end(0, set_at[0], DECODE_FLOOR, DECODE_MAX + MASK_CYCLES, "first of a pair");
    check_frame_end(1, frame_end(0), 0, READOUT_CYCLES, "second of a pair, after the first");
    check_frame_end(2, released, 0, READOUT_CYCLES, "first of a held pair");
    check_frame_end(3, released, 0, 2 * READOUT_CYCLES, "second of a held pair");
    $display("%s: handover from frame 0 to 1 in %0d cycles, from frame 2 to 3 in %0d cycles",
             case_name, handover_cycles(0), handover_cycles(2));
    check_frame_counts(4, 0, 4, "after two pairs");
  endtask

  // Engine 1 finishes frame 1 while frame 0 is held on dec_*, and keeps it
  // until frame 0 has left. Frames 2 and 3 wait in the buffers, so frame 4
  // finds none. Frame 0's count passes the register's ceiling.
  task automatic test_dispatch_order();
    localparam int HOLD_CYCLES = 70000;
    logic [31:0] dropped;
    realtime     released;

    if (ENGINES < 2)
      fail("dispatch_order needs two engines");

    load_case("engines");
    arm_watchdog(sample_count * spacing + HOLD_CYCLES + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    subsequence = 1'b1;
    begin_pass();
    fork
      feed_samples();
    join_none

    wait (word_count >= 20);
    @(negedge clk);
    dec_ready = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    dec_ready = 1'b1;
    released  = $realtime;

    wait (!feeding);
    #(CONFIG_WAIT);
    ring.read(ADDR_FRAMES_DROPPED, dropped);
    wait_outputs((frame_total - dropped) * FRAME_WORDS, chip_total);
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));
    check_sources('{4});
    check_status(frame_total - 1, 1, frame_total - 1);
    check_frame_end(1, released, 0, READOUT_CYCLES, "held in engine 1");
    check_frame_end(2, released, DECODE_MIN, DECODE_MAX + READOUT_CYCLES, "waiting in a buffer");
    check_frame_end(3, released, DECODE_MIN, DECODE_MAX + 2 * READOUT_CYCLES, "waiting in a buffer");
    ring.read_expect(ADDR_FRAME_CYCLES, 32'hFFFE, "after the hold");

    dispatch_back_to_back();
  endtask

  // Bit 1 is cleared while engine 1 loads frame 1, the second of a pair sent
  // out back to back. A load takes about 370 cycles, so engine 1 loads from
  // 370 to 740 cycles after the set reaches the core, and the clear is sent
  // 555 cycles after the set, in the middle. Both writes cross the same way,
  // so they reach the core as far apart as they were sent, give or take a
  // ring_clk period.
  task automatic mask_clear_in_load();
    localparam int LOAD_SPLIT = 555;
    realtime set_at;
    realtime held_at;
    realtime full;
    realtime set_again_start;
    realtime set_again;
    realtime released;

    load_case("engines");
    arm_watchdog(frame_ends[3] * spacing + 4 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_config();

    subsequence = 1'b1;
    begin_pass();

    // Clear in the second load
    fill_both_buffers(0);
    set_at = $realtime;
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    wait_until(set_at + cycles_ns(LOAD_SPLIT));
    ring.write(ADDR_ENGINE_MASK, 32'h1);
    ring.read_expect(ADDR_ENGINE_MASK, 32'h1, "cleared in load");

    // Frame 3 waits while engine 0 holds frame 2 on dec_*
    fork
      feed_samples(frame_ends[1] + 1, frame_ends[3]);
    join_none
    wait (word_count >= 2 * FRAME_WORDS + 20);
    @(negedge clk);
    dec_ready = 1'b0;
    held_at   = $realtime;
    wait_full(3, full);
    wait_until((held_at > full ? held_at : full) + cycles_ns(4000));
    set_again_start = $realtime;
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    set_again = $realtime;
    wait_until(set_again + cycles_ns(5000));
    dec_ready = 1'b1;
    released  = $realtime;

    wait (!feeding);
    wait_outputs(4 * FRAME_WORDS, 0);
    check_order(4);
    check_frame_end(0, set_at, DECODE_FLOOR, DECODE_MAX + MASK_CYCLES, "first of a pair");
    check_frame_end(1, frame_end(0), 0, READOUT_CYCLES, "loading as its engine was cleared");
    check_frame_end(2, released, 0, READOUT_CYCLES, "held on dec_* by engine 0");
    check_frame_end(3, set_again_start, DECODE_FLOOR,
                    DECODE_MAX + MASK_CYCLES + longint'((set_again - set_again_start) / period_ns),
                    "waiting while only engine 1 was idle");
    check_frame_counts(4, 0, 4, "cleared in load");
  endtask

  // Each engine in turn: its bit is cleared while it decodes, the other
  // engine's frame is held on dec_*, and the bit is set again while a frame
  // waits. Then both bits are cleared until a frame is dropped. Frame 1 is
  // held longer than frame 4, so engine 1 keeps the largest count.
  task automatic test_engine_mask();
    realtime     full [MAX_FRAMES];
    realtime     set_again [3];
    realtime     released [2];
    longint      held;
    logic [31:0] frame_cycles;

    if (ENGINES < 2)
      fail("engine_mask needs two engines");

    load_case("engines");
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    subsequence = 1'b1;
    begin_pass();
    fork
      feed_samples();
    join_none

    // Engine 0
    wait_full(0, full[0]);
    wait_until(full[0] + cycles_ns(8000));
    ring.write(ADDR_ENGINE_MASK, 32'h2);
    wait (word_count >= FRAME_WORDS);
    @(negedge clk);
    dec_ready = 1'b0;
    wait_full(2, full[2]);
    wait_until(full[2] + cycles_ns(10000));
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    set_again[0] = $realtime;
    wait_until(full[2] + cycles_ns(20000));
    dec_ready   = 1'b1;
    released[0] = $realtime;

    // Engine 1
    wait_full(3, full[3]);
    wait_until(full[3] + cycles_ns(8000));
    ring.write(ADDR_ENGINE_MASK, 32'h1);
    wait (word_count >= 4 * FRAME_WORDS);
    @(negedge clk);
    dec_ready = 1'b0;
    wait_full(5, full[5]);
    wait_until(full[5] + cycles_ns(10000));
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    set_again[1] = $realtime;
    wait_until(full[5] + cycles_ns(15000));
    dec_ready   = 1'b1;
    released[1] = $realtime;

    // Both engines
    wait_until(full[5] + cycles_ns(24000));
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_full(7, full[7]);
    wait_until(full[7] + cycles_ns(10000));
    ring.write(ADDR_ENGINE_MASK, 32'h3);
    set_again[2] = $realtime;

    wait_full(9, full[9]);
    wait (!feeding);
    wait_outputs((frame_total - 1) * FRAME_WORDS, chip_total);
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));
    check_sources('{8});
    check_status(frame_total - 1, 1, frame_total - 1);
    check_frame_end(0, full[0], DECODE_MIN, DECODE_MAX, "decoding as its engine was cleared");
    check_frame_end(1, released[0], 0, READOUT_CYCLES, "held on dec_*");
    check_frame_end(2, set_again[0], DECODE_MIN, DECODE_MAX + MASK_CYCLES, "waiting for engine 0");
    check_frame_end(3, full[3], DECODE_MIN, DECODE_MAX, "decoding as its engine was cleared");
    check_frame_end(4, released[1], 0, READOUT_CYCLES, "held on dec_*");
    check_frame_end(5, set_again[1], DECODE_MIN, DECODE_MAX + MASK_CYCLES, "waiting for engine 1");
    check_frame_end(6, set_again[2], DECODE_MIN, DECODE_MAX + MASK_CYCLES, "older of two waiting");
    check_frame_end(7, set_again[2], DECODE_MIN, DECODE_MAX + MASK_CYCLES + READOUT_CYCLES,
                    "newer of two waiting");
    check_frame_end(9, full[9], DECODE_MIN, DECODE_MAX, "after the mask was restored");

    // Frame 1 counts from its load, just after it was full, to its last
    // group after the release.
    held = longint'((released[0] - frame_full_times[1]) / period_ns);
    ring.read(ADDR_FRAME_CYCLES, frame_cycles);
    $display("engine_mask: FRAME_CYCLES %0d, frame 1 held for %0d cycles after it was full", frame_cycles, held);
    if (frame_cycles < held - 500 || frame_cycles > held + READOUT_CYCLES)
      fail($sformatf("FRAME_CYCLES %0d, expected the count of frame 1, about %0d", frame_cycles, held));

    mask_clear_in_load();
  endtask

  // CARRIER_LOOP is written again once SYNC has reached the core, and must
  // leave the loss limit alone.
  task automatic test_sync();
    load_case("sync");
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();
    ring.write(ADDR_CARRIER_LOOP, case_config_value(ADDR_CARRIER_LOOP, engine_bits));
    wait_config();
    run_pass();
  endtask

  // Each engine decodes the frames with channel errors alone. A core reset
  // between the passes starts the receiver again from sample 0. The residual
  // case follows with a frame that keeps bit errors after the last
  // half-iteration, so that a small metric error shows in its decoded words.
  task automatic test_low_snr();
    string names [2];
    names = '{"low_snr", "residual"};
    foreach (names[n]) begin
      load_case(names[n]);
      start_run();
      write_case_config();
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine > 0) begin
          @(negedge clk);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
        end
        ring.write(ADDR_ENGINE_MASK, 32'h1 << engine);
        wait_config();
        $display("%s: engine %0d alone", case_name, engine);
        run_pass();
      end
    end
  endtask

  task automatic test_backpressure();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ready_state  = 32'h9E37_79B9 ^ seed;
    random_ready = 1'b1;
    test_case("workload");
  endtask

  // A third frame can only be dropped while no engine takes the first two.
  task automatic test_one_engine();
    logic [31:0] dropped;
    load_case("workload");
    arm_watchdog(sample_count * spacing + 4 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_config();

    subsequence = 1'b1;
    @(negedge clk);
    dec_ready   = 1'b0;
    begin_pass();
    fork
      feed_samples();
    join_none

    dropped = 0;
    while (dropped == 0 && (feeding || sample_index == 0)) begin
      #(2000.0);
      ring.read(ADDR_FRAMES_DROPPED, dropped);
    end
    if (dropped == 0)
      fail("no frame dropped with every engine disabled");

    ring.write(ADDR_ENGINE_MASK, 32'h1);
    ring.read_expect(ADDR_ENGINE_MASK, 32'h1, "one_engine");
    repeat (2 * FRAME_LIMIT) @(negedge clk);
    dec_ready = 1'b1;

    wait (!feeding);
    wait_outputs((frame_total - dropped) * FRAME_WORDS, chip_total);
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));
    frames_missing += frame_total - model_frame;
    $display("one_engine: %0d frames out, %0d missing, FRAMES_DROPPED %0d", frames_out, frames_missing, dropped);
    if (frames_missing < 1)
      fail("no model frame is missing from the output");
    if (frames_out != 2 || model_frame != 2)
      fail($sformatf("two buffers held frames up to model frame %0d, expected the first two", model_frame - 1));
    check_status(frames_out, frames_missing, frames_out);
  endtask

  // The case starts with zero samples, so it decodes bit-exactly whether its
  // first samples meet the reset configuration or the one sent again.
  task automatic core_reset_engines_busy();
    realtime second_full;

    load_case("quiet");
    arm_watchdog(3 * sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    begin_pass();
    fork
      feed_samples();
    join_none
    hold_engines_busy(second_full);

    // Core reset
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n      = 1'b0;
    feed_abort = 1'b1;
    #(1.0);
    if (dec_valid || dec_last || chip_strobe)
      fail("dec_* or chip_strobe high after rst_n fell with both engines busy");
    wait (!feeding);
    @(negedge clk);
    dec_ready = 1'b1;
    strobe_garbage(8);
    check_config("core in reset, engines busy", 1'b1);

    // Release with sample 0 at the third edge
    begin_pass();
    @(negedge clk);
    rst_n          = 1'b1;
    smp_valid      = 1'b1;
    {smp_q, smp_i} = 24'h7FF_7FF;
    @(posedge clk);
    #(DRIVE_DELAY);
    {smp_q, smp_i} = 24'h801_801;
    @(posedge clk);
    #(DRIVE_DELAY);
    {smp_q, smp_i} = samples[0];
    @(posedge clk);
    #(DRIVE_DELAY);
    smp_valid = 1'b0;
    repeat (spacing - 2) @(posedge clk);
    fork
      feed_samples(1);
    join_none

    // Counts cleared before the first code symbol
    #(2 * CONFIG_WAIT);
    ring.read_expect(ADDR_FRAMES_RECEIVED, 32'h0, "after core reset");
    ring.read_expect(ADDR_FRAMES_DROPPED,  32'h0, "after core reset");
    ring.read_expect(ADDR_FRAMES_DECODED,  32'h0, "after core reset");
    ring.read_expect(ADDR_FRAME_CYCLES,    32'h0, "after core reset");

    wait (!feeding);
    wait_outputs(word_total, chip_total);
    check_counts();
    check_status(meta[7], meta[6], frame_total);
  endtask

  task automatic test_core_reset();
    if (busy)
      core_reset_engines_busy();

    load_case("nondefault");
    arm_watchdog(3 * sample_count * spacing + 10 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    // Pass cut by core reset
    begin_pass();
    fork
      feed_samples();
    join_none
    wait (word_count >= 20);
    @(negedge clk);
    dec_ready = 1'b0;
    repeat (24) @(posedge clk);
    if (!dec_valid)
      fail("dec_valid low while a decoded frame is in progress");
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(1.0);
    if (dec_valid || chip_strobe)
      fail("dec_valid or chip_strobe high after rst_n fell");
    @(negedge clk);
    dec_ready = 1'b1;
    wait (!feeding);
    strobe_garbage(8);
    check_config("core in reset", 1'b1);
    if (word_count >= word_total)
      fail("reset came after the whole frame");

    // Strobes at the two edges after release must be ignored, or the next pass fails.
    @(negedge clk);
    rst_n          = 1'b1;
    smp_valid      = 1'b1;
    {smp_q, smp_i} = 24'h7FF_7FF;
    @(posedge clk);
    #(DRIVE_DELAY);
    {smp_q, smp_i} = 24'h801_801;
    @(posedge clk);
    #(DRIVE_DELAY);
    smp_valid      = 1'b0;
    check_config("after core reset", 1'b1);
    wait_config();

    // Full pass on resent configuration
    run_pass();

    // Short pulses across ring_clk phases
    load_case("corr");
    for (int address = 0; address < CONFIG_COUNT; address++)
      ring.write(address, case_config_value(address, engine_bits));
    for (int phase = 0; phase < 5; phase++) begin
      @(posedge ring_clk);
      #(phase * RING_PERIOD / 5.0 + 1.0);
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      wait_config();
      $display("core_reset: pulse at phase %0d", phase);
      run_pass();
    end
    check_config("after pulses", 1'b1);
  endtask

  // Clearing the mask lets the frame in decoding finish and holds the others.
  task automatic test_mask_clear();
    logic [31:0] received;
    load_case("workload");
    arm_watchdog(sample_count * spacing + 4 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    begin_pass();
    fork
      feed_samples();
    join_none

    received = 0;
    while (received < 2 && (feeding || sample_index == 0)) begin
      #(2000.0);
      ring.read(ADDR_FRAMES_RECEIVED, received);
    end
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    ring.read_expect(ADDR_ENGINE_MASK, 32'h0, "mask_clear");
    if (word_count != 0)
      fail("first frame left before the engine mask was cleared");

    wait (!feeding);
    repeat (DRAIN_CYCLES / 2) @(posedge clk);
    if (word_count != FRAME_WORDS)
      fail($sformatf("%0d words left with the engine mask cleared, expected the %0d of the frame in decoding",
                     word_count, FRAME_WORDS));

    ring.write(ADDR_ENGINE_MASK, reset_value(ADDR_ENGINE_MASK, engine_bits));
    wait_outputs(word_total, chip_total);
    check_counts();
    check_status(meta[7], meta[6], frame_total);
  endtask

  // The case configuration is written again as the first message after the
  // ring reset, before the ring side sends that register's reset value.
  task automatic reset_ring_in_message();
    message_t message;
    message = '{{OP_READ, 6'd0}, ADDR_SYNC, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      ring.send(message);
    join_none
    repeat (3) @(posedge ring_clk);
    #(11.0);
    ring_rst_n = 1'b0;
    #(1.0);
    if (ring_out_valid)
      fail("ring_out_valid high after ring_rst_n fell");
    repeat (20) @(posedge ring_clk);
    #(19.0);
    ring_rst_n = 1'b1;

    ring.wait_release();
    write_case_config();
    if (ring.first_flit != 4)
      fail($sformatf("first flit after ring reset taken at edge %0d, not the fourth", ring.first_flit));
    check_config("after ring reset", 1'b1);
  endtask

  // Frame 0 is held on dec_* and frame 1 decodes while the ring is in reset.
  task automatic ring_reset_engines_busy();
    realtime     second_full;
    realtime     released;
    logic [31:0] status;

    load_case("workload");
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    wait_config();

    begin_pass();
    fork
      feed_samples();
    join_none
    hold_engines_busy(second_full);

    // Every frame of the case has started before the ring reset.
    reset_ring_in_message();
    wait_config();
    ring.read(ADDR_FRAMES_RECEIVED, status);
    if (status != frame_total)
      fail($sformatf("FRAMES_RECEIVED reads %0d after ring reset, expected %0d", status, frame_total));

    wait_until(second_full + cycles_ns(FRAME_LIMIT + BUSY_CYCLES));
    @(negedge clk);
    dec_ready = 1'b1;
    released  = $realtime;

    wait (!feeding);
    wait_outputs(word_total, chip_total);
    check_counts();
    check_status(meta[7], meta[6], frame_total);
    if (ENGINES >= 2)
      check_frame_end(1, released, 0, READOUT_CYCLES, "decoded across the ring reset");
  endtask

  // Short ring reset alone
  task automatic pulse_ring_reset(output realtime released);
    @(posedge ring_clk);
    #(11.0);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(19.0);
    ring_rst_n = 1'b1;
    released   = $realtime;
    ring.wait_release();
  endtask

  // Each copy reads 0 until the core sends it again, and the core's value after.
  task automatic read_status_copies(input logic [31:0] core_status [6], input string where);
    int unsent;
    int sent;
    unsent = 0;
    sent   = 0;
    for (int k = 0; k < 6; k++) begin
      logic [7:0]  address;
      logic [31:0] value;
      address = STATUS_FIRST + k;
      ring.read(address, value);
      if (value !== 32'h0 && value !== core_status[k])
        fail($sformatf("%s: %s read 0x%08h, expected 0 or the core's 0x%08h", where,
                       register_name(address), value, core_status[k]));
      else if (core_status[k] != 0 && value === 32'h0)
        unsent++;
      else if (core_status[k] != 0)
        sent++;
    end
    $display("%s: %0d status copies read 0 and %0d the core's value", where, unsent, sent);
  endtask

  // With zero samples the chip loop sees no error, so chips follow
  // CHIP_FREQ alone. Samples are counted from the first chip on, since the
  // interval before it began on the case's samples.
  task automatic measure_chip_interval(input int count, output int intervals, output int shortest,
                                       output int longest);
    int seen;
    int previous;
    seen      = chip_count;
    previous  = -1;
    intervals = 0;
    shortest  = count;
    longest   = 0;
    for (int n = 0; n < count; n++) begin
      strobe(24'h0, spacing);
      if (chip_count != seen) begin
        if (previous >= 0) begin
          intervals++;
          shortest = (n - previous < shortest) ? n - previous : shortest;
          longest  = (n - previous > longest)  ? n - previous : longest;
        end
        previous = n;
        seen     = chip_count;
      end
    end
  endtask

  // The nondefault case is received while the ring is in reset, with every
  // engine disabled. Its chips and its frame match the model only if the
  // core keeps the written configuration, and the frame waits in its buffer
  // until the ring side sends the reset mask.
  task automatic ring_reset_keeps_core();
    localparam int RESET_SAMPLE = 3000;
    localparam int ZERO_SAMPLES = 80;
    logic [31:0] core_status [6];
    realtime     full;
    realtime     released;
    int          intervals;
    int          shortest;
    int          longest;

    load_case("nondefault");
    arm_watchdog(sample_count * spacing + 4 * DRAIN_CYCLES);
    start_run();
    write_case_config();
    ring.write(ADDR_ENGINE_MASK, 32'h0);
    wait_config();

    begin_pass();
    fork
      feed_samples();
    join_none

    // Ring reset with samples running
    wait (sample_index >= RESET_SAMPLE);
    @(posedge ring_clk);
    #(11.0);
    ring_rst_n = 1'b0;
    wait (!feeding);
    wait_full(0, full);
    wait_until(full + cycles_ns(FRAME_LIMIT + BUSY_CYCLES));
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips during ring reset, expected %0d", case_name, chip_count, chip_total));
    if (word_count != 0)
      fail($sformatf("%s: %0d words left during ring reset with ENGINE_MASK 0", case_name, word_count));

    // Release, status read from the first flit the node takes
    @(posedge ring_clk);
    #(19.0);
    ring_rst_n = 1'b1;
    released   = $realtime;
    ring.wait_release();
    core_status = '{meta[8], meta[7], meta[6], 32'h0, meta[9], 32'h0};
    read_status_copies(core_status, "first reads after ring reset");
    if (ring.first_flit != 4)
      fail($sformatf("first flit after ring reset taken at edge %0d, not the fourth", ring.first_flit));

    // Reset values in the core 3 us after the release. A chip comes every
    // 8 samples at the reset CHIP_FREQ and every 12 at the written one. The
    // zero samples stop short of the next marker, so no frame starts.
    wait_until(released + CONFIG_WAIT);
    chips_checked = 1'b0;
    fork
      measure_chip_interval(ZERO_SAMPLES, intervals, shortest, longest);
      begin
        for (int k = 0; k < 6; k++)
          ring.read_expect(STATUS_FIRST + k, core_status[k], "3 us after ring reset");
        check_config("after ring reset", 1'b0);
      end
    join
    chips_checked = 1'b1;
    $display("%s: %0d chip intervals of %0d to %0d samples from 3 us after ring reset", case_name,
             intervals, shortest, longest);
    if (intervals < ZERO_SAMPLES / 8 - 2 || shortest < 7 || longest > 9)
      fail($sformatf("%s: %0d chip intervals of %0d to %0d samples after ring reset, expected 8 samples",
                     case_name, intervals, shortest, longest));

    // Frame sent out once the reset mask reached the core
    wait_outputs(word_total, 0);
    check_frame_end(0, released, DECODE_FLOOR, DECODE_MAX + MASK_CYCLES, "waiting across the ring reset");
    check_frame_counts(meta[7], meta[6], frame_total, "after ring reset");

    // Second ring reset, with every status register but one above 0
    for (int k = 0; k < 6; k++)
      ring.read(STATUS_FIRST + k, core_status[k]);
    pulse_ring_reset(released);
    read_status_copies(core_status, "first reads after a second ring reset");
    wait_until(released + CONFIG_WAIT);
    for (int k = 0; k < 6; k++)
      ring.read_expect(STATUS_FIRST + k, core_status[k], "3 us after a second ring reset");
  endtask

  // Writing the first bit above the engines leaves none enabled, so frames
  // decode only once the ring reset has restored the mask in the core.
  task automatic test_ring_reset();
    logic [31:0] status;
    if (busy) begin
      ring_reset_engines_busy();
      ring_reset_keeps_core();
    end

    load_case("workload");
    arm_watchdog(sample_count * spacing + 3 * DRAIN_CYCLES);
    start_run();
    ring.write(ADDR_ENGINE_MASK, 32'(engine_bits) + 32'h1);
    ring.read_expect(ADDR_ENGINE_MASK, 32'h0, "ring_reset");
    write_case_config();
    wait_config();

    begin_pass();
    fork
      feed_samples();
    join_none
    wait (sample_index >= sample_count / 2);
    reset_ring_in_message();

    wait_config();
    ring.read(ADDR_FRAMES_RECEIVED, status);
    if (status == 0)
      fail("FRAMES_RECEIVED reads 0 after ring reset, status not sent again");
    ring.read(ADDR_SYNC_STATUS, status);
    if (status[0] != 1'b1)
      fail("SYNC_STATUS not locked after ring reset, status not sent again");
    ring.read(ADDR_CODE_PHASE, status);
    if (status[31] != 1'b1)
      fail("CODE_PHASE not valid after ring reset, status not sent again");

    wait (!feeding);
    wait_outputs(word_total, chip_total);
    check_counts();
    check_status(meta[7], meta[6], frame_total);
  endtask

  // With zero samples every accumulator stays 0, so each decision takes
  // phase 0 and the chips follow the code at phase 0 from chip 5 on.
  task automatic check_one_chip_integration();
    localparam int CHIPS = 30;

    ring.write(ADDR_CORR_LENGTH, 32'h0);
    wait_config();

    case_name  = "CORR_LENGTH 0";
    chip_total = CHIPS - 5;
    for (int k = 0; k < chip_total; k++)
      chips_expected[k] = t4b_chip(k + 5);
    begin_pass();
    for (int n = 0; n < 8 * CHIPS; n++)
      strobe(24'h0, 4);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (chip_count != chip_total)
      fail($sformatf("%s: %0d chips, expected %0d", case_name, chip_count, chip_total));

    #(CONFIG_WAIT);
    ring.read_expect(ADDR_CODE_PHASE, 32'h8000_0000, case_name);
    ring.write(ADDR_CORR_LENGTH, reset_value(ADDR_CORR_LENGTH, engine_bits));
    case_name = "registers";
  endtask

  // Test mode hands the reset pins to the flops, so the node takes a flit at
  // the first ring_clk edge after release.
  task automatic check_test_mode_release();
    message_t     message;
    ring_record_t reply;

    @(negedge ring_clk);
    test_mode  = 1'b1;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);

    ring.quiet_edges = 0;
    message = '{{OP_READ, 6'd0}, ADDR_ENGINE_MASK, 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      ring.send(message);
      begin
        @(posedge ring_clk);
        #(DRIVE_DELAY / 2.0);
        ring_rst_n = 1'b1;
      end
    join
    ring.wait_reply(reply);
    if (ring.first_flit != 1)
      fail($sformatf("test mode: first flit taken at edge %0d after release, not the first", ring.first_flit));
    if (reply.count != MESSAGE_FLITS ||
        {reply.flits[2], reply.flits[3], reply.flits[4], reply.flits[5]} !== reset_value(ADDR_ENGINE_MASK, engine_bits))
      fail("test mode: read at the first edge after ring release failed");

    @(negedge ring_clk);
    test_mode        = 1'b0;
    ring.quiet_edges = 3;
  endtask

  task automatic test_registers();
    logic [31:0]  model [CONFIG_COUNT];
    logic [31:0]  patterns [4];
    message_t     message;
    ring_record_t reply;

    case_name = "registers";
    arm_watchdog(200000);
    start_run();

    // Reset values and unmapped addresses
    for (int address = 0; address < 256; address++)
      ring.read_expect(address, reset_value(address, engine_bits), "after reset");

    // CORR_LENGTH of 0
    check_one_chip_integration();

    // Configuration write and readback
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    for (int address = 0; address < CONFIG_COUNT; address++)
      model[address] = reset_value(address, engine_bits);
    foreach (patterns[p]) begin
      for (int address = 0; address < CONFIG_COUNT; address++) begin
        logic [31:0] value;
        value = patterns[p] ^ (32'h0101_0101 * address);
        ring.write(address, value);
        model[address] = value & field_mask(address, engine_bits);
        ring.read_expect(address, model[address], "write and read");
      end
      for (int address = 0; address < CONFIG_COUNT; address++)
        ring.read_expect(address, model[address], "after all writes");
    end

    // Ignored writes
    for (int address = STATUS_FIRST; address <= STATUS_LAST; address++) begin
      logic [31:0] status;
      ring.read(address, status);
      ring.write(address, 32'hFFFF_FFFF);
      ring.read_expect(address, status, "status after write");
    end
    foreach (patterns[p]) begin
      logic [7:0] unmapped [6];
      unmapped = '{8'h09, 8'h0F, 8'h16, 8'h20, 8'h88, 8'hFF};
      foreach (unmapped[u]) begin
        ring.write(unmapped[u], patterns[p]);
        ring.read_expect(unmapped[u], 32'h0, "unmapped after write");
      end
    end
    for (int address = 0; address < CONFIG_COUNT; address++)
      ring.read_expect(address, model[address], "after ignored writes");

    // Messages for other nodes
    foreach (patterns[p]) begin
      logic [5:0] hops [5];
      hops = '{6'd1, 6'd2, 6'd31, 6'd32, 6'd63};
      foreach (hops[h]) begin
        message = '{{OP_WRITE, hops[h]}, ADDR_CARRIER_FREQ, 8'h12, 8'h34, patterns[p][15:8], 8'h78};
        ring.exchange(message, MESSAGE_FLITS, reply);
        message = '{{OP_READ, hops[h]}, ADDR_CARRIER_FREQ, 8'h9A, 8'hBC, 8'hDE, patterns[p][7:0]};
        ring.exchange(message, MESSAGE_FLITS, reply);
      end
    end
    ring.read_expect(ADDR_CARRIER_FREQ, model[ADDR_CARRIER_FREQ], "after forwarded messages");

    // Done messages
    for (int op = 2; op < 4; op++) begin
      logic [5:0] hops [3];
      hops = '{6'd0, 6'd1, 6'd63};
      foreach (hops[h]) begin
        message = '{{op[1:0], hops[h]}, ADDR_CHIP_FREQ, 8'hF0, 8'h0F, 8'hAA, 8'h55};
        ring.exchange(message, MESSAGE_FLITS, reply);
      end
    end
    ring.read_expect(ADDR_CHIP_FREQ, model[ADDR_CHIP_FREQ], "after done messages");

    // Cut messages
    for (int count = 1; count < MESSAGE_FLITS; count++) begin
      message = '{{OP_WRITE, 6'd0}, ADDR_CARRIER_FREQ, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
      ring.exchange(message, count, reply);
      ring.read_expect(ADDR_CARRIER_FREQ, model[ADDR_CARRIER_FREQ], $sformatf("after write cut at %0d", count));
      message = '{{OP_READ, 6'd0}, ADDR_CARRIER_FREQ, 8'h00, 8'h00, 8'h00, 8'h00};
      ring.exchange(message, count, reply);
      model[ADDR_CARRIER_FREQ] = 32'h0100_0001 * count;
      ring.write(ADDR_CARRIER_FREQ, model[ADDR_CARRIER_FREQ]);
      ring.read_expect(ADDR_CARRIER_FREQ, model[ADDR_CARRIER_FREQ], "write after cut");
    end

    // Back-to-back messages
    message = '{{OP_WRITE, 6'd0}, ADDR_SYMBOL_FREQ, 8'h13, 8'h57, 8'h9B, 8'hDF};
    ring.send(message, MESSAGE_FLITS, 1'b1);
    model[ADDR_SYMBOL_FREQ] = 32'h1357_9BDF;
    message = '{{OP_READ, 6'd0}, ADDR_SYMBOL_FREQ, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send(message, MESSAGE_FLITS, 1'b1);
    message = '{{OP_READ, 6'd2}, ADDR_SYNC, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send(message, MESSAGE_FLITS, 1'b1);
    message = '{{OP_READ, 6'd0}, ADDR_SYNC, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.send(message);
    ring.wait_reply(reply);
    ring.wait_reply(reply);
    if ({reply.flits[2], reply.flits[3], reply.flits[4], reply.flits[5]} !== model[ADDR_SYMBOL_FREQ])
      fail("back-to-back read did not return the write just before it");
    ring.wait_reply(reply);
    ring.wait_reply(reply);
    if ({reply.flits[2], reply.flits[3], reply.flits[4], reply.flits[5]} !== model[ADDR_SYNC])
      fail("back-to-back read of SYNC returned a wrong value");

    // Ring release in test mode
    check_test_mode_release();

    // Idle ring
    repeat (40) @(posedge ring_clk);
    ring.drain("registers");

    // CCSDS T4B code
    judge_case("t4b");
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    busy = $test$plusargs("busy");
    $display("test %s%s", test_name, busy ? " with both engines busy" : "");

    case (test_name)
      "workload":       test_workload();
      "dispatch_order": test_dispatch_order();
      "engine_mask":    test_engine_mask();
      "one_engine":     test_one_engine();
      "core_reset":     test_core_reset();
      "ring_reset":     test_ring_reset();
      "backpressure":   test_backpressure();
      "mask_clear":     test_mask_clear();
      "registers":      test_registers();
      "sync":           test_sync();
      "corr":           test_corr();
      "low_snr":        test_low_snr();
      "tracking":       test_tracking();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    ring.drain(test_name);
    finish_run();
  end

endmodule
