module tulip_fbc_tb;
  import tulip_tb_pkg::*;

  localparam int LATENCY_LIMIT = 12;
  localparam int LOOP_TO_OUTPUT = 5;
  localparam int FILE_ENTRIES = 16384;
  localparam int PRINT_LIMIT = 10;

  // stage advances from the input taking a start of frame to the encoder's status snapshot
  localparam int SNAPSHOT_ADVANCES = 0;

  // clocks and resets
  real core_period_ns = 1.0667;
  real core_high_ns = 0.533;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit ring_clock_enabled = 1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // the ring clock stops low while disabled
  initial begin
    #3.3;
    forever begin
      #5.0;
      if (ring_clock_enabled || ring_clk) ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ports
  logic enc_pix_valid = 1'b0;
  logic enc_pix_ready;
  logic enc_pix_sof = 1'b0;
  logic enc_pix_eol = 1'b0;
  logic [239:0] enc_pix_data = '0;
  logic enc_cmp_valid;
  logic enc_cmp_ready = 1'b0;
  logic enc_cmp_sof;
  logic enc_cmp_eol;
  logic [127:0] enc_cmp_data;
  logic dec_cmp_valid = 1'b0;
  logic dec_cmp_ready;
  logic dec_cmp_sof = 1'b0;
  logic dec_cmp_eol = 1'b0;
  logic [127:0] dec_cmp_data = '0;
  logic dec_pix_valid;
  logic dec_pix_ready = 1'b0;
  logic dec_pix_sof;
  logic dec_pix_eol;
  logic [239:0] dec_pix_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  tulip_fbc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .enc_pix_valid(enc_pix_valid),
    .enc_pix_ready(enc_pix_ready),
    .enc_pix_sof(enc_pix_sof),
    .enc_pix_eol(enc_pix_eol),
    .enc_pix_data(enc_pix_data),
    .enc_cmp_valid(enc_cmp_valid),
    .enc_cmp_ready(enc_cmp_ready),
    .enc_cmp_sof(enc_cmp_sof),
    .enc_cmp_eol(enc_cmp_eol),
    .enc_cmp_data(enc_cmp_data),
    .dec_cmp_valid(dec_cmp_valid),
    .dec_cmp_ready(dec_cmp_ready),
    .dec_cmp_sof(dec_cmp_sof),
    .dec_cmp_eol(dec_cmp_eol),
    .dec_cmp_data(dec_cmp_data),
    .dec_pix_valid(dec_pix_valid),
    .dec_pix_ready(dec_pix_ready),
    .dec_pix_sof(dec_pix_sof),
    .dec_pix_eol(dec_pix_eol),
    .dec_pix_data(dec_pix_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tulip_ring_agent ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  int transfer_count = 0;

  // errors and the verdict
  string test_name = "";
  int unsigned seed = 1;
  int errors = 0;
  int word_mismatches = 0;
  int segment_mismatches = 0;
  bit outputs_known = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 3 * PRINT_LIMIT) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_test();
    int total;
    total = errors + ring.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in the bench and %0d at the ring", errors, ring.errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    finish_test();
  endtask

  // case files
  string case_directory = "tests/cases";
  tulip_case case_list[$];
  logic [31:0] config_file [0:7];
  logic [241:0] pixel_file [0:FILE_ENTRIES-1];
  logic [129:0] word_file [0:FILE_ENTRIES-1];
  logic [241:0] decoded_file [0:FILE_ENTRIES-1];
  logic [31:0] section_file [0:FILE_ENTRIES-1];

  task automatic need_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail_now($sformatf("case file %s is missing", path));
    $fclose(descriptor);
  endtask

  // the entry after the last is marked so that a file of the wrong length shows
  task automatic load_case(input string name, output tulip_case loaded);
    tulip_case entry;
    string prefix;
    string problem;
    int segments;
    int words;
    foreach (case_list[i]) begin
      if (case_list[i].name == name) begin
        loaded = case_list[i];
        return;
      end
    end
    prefix = {case_directory, "/", name};
    need_file({prefix, "_config.hex"});
    need_file({prefix, "_pixels.hex"});
    need_file({prefix, "_words.hex"});
    need_file({prefix, "_decoded.hex"});
    need_file({prefix, "_sections.hex"});
    $readmemh({prefix, "_config.hex"}, config_file);
    entry = new(name);
    entry.ratio = config_file[0];
    entry.nseg = config_file[1];
    entry.carry_cap = config_file[2];
    entry.frames = config_file[3];
    entry.lines = config_file[4];
    segments = config_file[5];
    words = config_file[6];
    if (segments < 1 || segments >= FILE_ENTRIES || words < 1 || words >= FILE_ENTRIES) begin
      fail_now($sformatf("case %s states %0d segments and %0d words", name, segments, words));
    end
    pixel_file[segments - 1] = '1;
    pixel_file[segments] = '1;
    word_file[words - 1] = '1;
    word_file[words] = '1;
    decoded_file[segments - 1] = '1;
    decoded_file[segments] = '1;
    section_file[segments - 1] = '1;
    section_file[segments] = '1;
    $readmemh({prefix, "_pixels.hex"}, pixel_file);
    $readmemh({prefix, "_words.hex"}, word_file);
    $readmemh({prefix, "_decoded.hex"}, decoded_file);
    $readmemh({prefix, "_sections.hex"}, section_file);
    if (pixel_file[segments - 1] === '1 || pixel_file[segments] !== '1) fail_now($sformatf("%s_pixels.hex does not hold %0d segments", prefix, segments));
    if (word_file[words - 1] === '1 || word_file[words] !== '1) fail_now($sformatf("%s_words.hex does not hold %0d words", prefix, words));
    if (decoded_file[segments - 1] === '1 || decoded_file[segments] !== '1) fail_now($sformatf("%s_decoded.hex does not hold %0d segments", prefix, segments));
    if (section_file[segments - 1] === '1 || section_file[segments] !== '1) fail_now($sformatf("%s_sections.hex does not hold %0d entries", prefix, segments));
    for (int i = 0; i < segments; i++) begin
      entry.pixels.push_back(pixel_file[i]);
      entry.decoded.push_back(decoded_file[i]);
      entry.sections.push_back(int'(section_file[i]));
    end
    for (int i = 0; i < words; i++) entry.words.push_back(word_file[i]);
    problem = entry.index_frames();
    if (problem != "") fail_now($sformatf("case %s: %s", name, problem));
    entry.id = case_list.size();
    case_list.push_back(entry);
    $display("case %s: ratio %0d, nseg %0d, carry_cap %0d, %0d frames of %0d lines, %0d words", name, entry.ratio, entry.nseg, entry.carry_cap, entry.frames, entry.lines, words);
    loaded = entry;
  endtask

  // A stream for the decoder alone has no pixels, and its lines may overrun their slots. Each entry of its
  // budgets file holds the model's budget of a section, its mode in bits 13:12, and in bit 16 whether the
  // section is longer than its budget.
  logic [31:0] budget_file [0:FILE_ENTRIES-1];
  logic [16:0] stream_budgets[$];

  task automatic load_stream(input string name, output tulip_case loaded);
    tulip_case entry;
    string prefix;
    int segments;
    int words;
    prefix = {case_directory, "/", name};
    need_file({prefix, "_config.hex"});
    need_file({prefix, "_words.hex"});
    need_file({prefix, "_decoded.hex"});
    need_file({prefix, "_sections.hex"});
    need_file({prefix, "_budgets.hex"});
    $readmemh({prefix, "_config.hex"}, config_file);
    entry = new(name);
    entry.ratio = config_file[0];
    entry.nseg = config_file[1];
    entry.carry_cap = config_file[2];
    entry.frames = config_file[3];
    entry.lines = config_file[4];
    segments = config_file[5];
    words = config_file[6];
    if (segments != entry.frames * entry.lines * entry.nseg || segments >= FILE_ENTRIES || words < 1 || words >= FILE_ENTRIES) begin
      fail_now($sformatf("stream %s states %0d segments and %0d words", name, segments, words));
    end
    word_file[words - 1] = '1;
    word_file[words] = '1;
    decoded_file[segments - 1] = '1;
    decoded_file[segments] = '1;
    section_file[segments - 1] = '1;
    section_file[segments] = '1;
    budget_file[segments - 1] = '1;
    budget_file[segments] = '1;
    $readmemh({prefix, "_words.hex"}, word_file);
    $readmemh({prefix, "_decoded.hex"}, decoded_file);
    $readmemh({prefix, "_sections.hex"}, section_file);
    $readmemh({prefix, "_budgets.hex"}, budget_file);
    if (word_file[words - 1] === '1 || word_file[words] !== '1) fail_now($sformatf("%s_words.hex does not hold %0d words", prefix, words));
    if (decoded_file[segments - 1] === '1 || decoded_file[segments] !== '1) fail_now($sformatf("%s_decoded.hex does not hold %0d segments", prefix, segments));
    if (section_file[segments - 1] === '1 || section_file[segments] !== '1) fail_now($sformatf("%s_sections.hex does not hold %0d entries", prefix, segments));
    if (budget_file[segments - 1] === '1 || budget_file[segments] !== '1) fail_now($sformatf("%s_budgets.hex does not hold %0d entries", prefix, segments));
    stream_budgets.delete();
    for (int i = 0; i < segments; i++) begin
      entry.decoded.push_back(decoded_file[i]);
      entry.sections.push_back(int'(section_file[i]));
      stream_budgets.push_back(budget_file[i][16:0]);
      if (i % (entry.lines * entry.nseg) == 0) entry.frame_segment.push_back(i);
    end
    for (int i = 0; i < words; i++) begin
      entry.words.push_back(word_file[i]);
      if (word_file[i][129]) entry.frame_word.push_back(i);
    end
    if (entry.frame_word.size() != entry.frames || entry.frame_word[0] != 0) fail_now($sformatf("stream %s: %0d frames marked in its words, %0d stated", name, entry.frame_word.size(), entry.frames));
    entry.frame_segment.push_back(segments);
    entry.frame_word.push_back(words);
    entry.id = case_list.size();
    case_list.push_back(entry);
    $display("stream %s: ratio %0d, nseg %0d, carry_cap %0d, %0d frames of %0d lines, %0d words", name, entry.ratio, entry.nseg, entry.carry_cap, entry.frames, entry.lines, words);
    loaded = entry;
  endtask

  // encoder input
  source_item_t source_queue[$];
  int source_position = 0;
  int source_restart = 0;
  int source_restart_seen = 0;
  int source_gap_percent = 0;
  int unsigned source_random = 1;
  bit source_watch_ready = 0;
  longint enc_line_starts[$];

  always @(posedge core_clk) begin
    bit offered;
    offered = enc_pix_valid;
    if (enc_pix_valid && enc_pix_ready === 1'b1) begin
      if (!core_sync_second) report_error("enc_pix transfer at an edge at which the core is held in reset");
      transfer_count++;
      if (source_queue[source_position].line_start) enc_line_starts.push_back(cycle);
      source_position++;
      offered = 0;
    end
    if (source_watch_ready && enc_pix_ready === 1'b1) begin
      source_watch_ready = 0;
      if (enc_pix_valid) $display("enc_pix_ready rose at cycle %0d and a segment was taken in that cycle", cycle);
      else report_error("no segment was offered in the first cycle of enc_pix_ready");
    end
    if (source_restart != source_restart_seen) begin
      source_restart_seen = source_restart;
      offered = 0;
    end
    if (!offered) begin
      if (source_position < source_queue.size() && !chance(source_random, source_gap_percent)) begin
        enc_pix_valid <= 1'b1;
        enc_pix_sof <= source_queue[source_position].segment.sof;
        enc_pix_eol <= source_queue[source_position].segment.eol;
        enc_pix_data <= source_queue[source_position].segment.data;
      end else begin
        enc_pix_valid <= 1'b0;
      end
    end
  end

  // Stepped back-pressure on an output. Its ready is held low until the half's input has refused an offer
  // in 200 cycles with no transfer between them, then high one cycle in every three to seven, so that the
  // pipeline moves a cycle at a time at its stall threshold, until the step ends (at the encoder, the input
  // taking the last segment of a line); from the next cycle it is high for two to five lines, and then held
  // again. Once the half's input has nothing left to take, the output runs free.
  typedef struct {
    bit on;
    int phase;
    int refusals;
    int count;
    int gap;
    int lines;
    int target;
    int nseg;
    int rounds;
    int unsigned state;
  } steps_t;

  localparam int STEP_HELD = 0;
  localparam int STEP_TRICKLE = 1;
  localparam int STEP_FREE = 2;
  localparam int STEP_REFUSALS = 200;

  steps_t cmp_steps = '{on: 0, phase: STEP_HELD, refusals: 0, count: 0, gap: 3, lines: 0, target: 0, nseg: 1, rounds: 0, state: 6};
  steps_t pix_steps = '{on: 0, phase: STEP_HELD, refusals: 0, count: 0, gap: 3, lines: 0, target: 0, nseg: 1, rounds: 0, state: 7};
  int pix_step_index = 0;
  bit pix_step_end;

  function automatic void start_steps(ref steps_t steps, input int nseg, input int unsigned state);
    steps.on = 1;
    steps.phase = STEP_HELD;
    steps.refusals = 0;
    steps.nseg = nseg;
    steps.rounds = 0;
    steps.state = state;
  endfunction

  // refused: the half's input refused an offer at this edge; step_end: the step's event at this edge, once a
  // line; moved: a transfer at the half's input at this edge; done: the half's input has nothing left
  function automatic bit step_ready(ref steps_t steps, input bit refused, input bit step_end, input bit moved, input bit done);
    bit ready;
    ready = 1'b0;
    if (done) begin
      steps.phase = STEP_FREE;
      steps.lines = 1 << 30;
      return 1'b1;
    end
    case (steps.phase)
      STEP_HELD: begin
        if (moved) steps.refusals = 0;
        else if (refused) steps.refusals++;
        if (steps.refusals >= STEP_REFUSALS) begin
          steps.phase = STEP_TRICKLE;
          steps.count = 0;
          steps.gap = 3 + int'(next_random(steps.state) % 5);
        end
      end
      STEP_TRICKLE: begin
        if (step_end) begin
          steps.phase = STEP_FREE;
          steps.lines = 2 + int'(next_random(steps.state) % 4);
          steps.count = 0;
          steps.rounds++;
          ready = 1'b1;
        end else if (++steps.count >= steps.gap) begin
          steps.count = 0;
          steps.gap = 3 + int'(next_random(steps.state) % 5);
          ready = 1'b1;
        end
      end
      default: begin
        if (step_end) steps.count++;
        if (steps.count >= steps.lines) begin
          steps.phase = STEP_HELD;
          steps.refusals = 0;
          steps.target = int'(next_random(steps.state) % steps.nseg);
        end else begin
          ready = 1'b1;
        end
      end
    endcase
    return ready;
  endfunction

  // encoder output and the memory port, which keeps each line's word count
  expected_word_t expected_words[$];
  int expected_word_position = 0;
  int cmp_ready_percent = 100;
  int unsigned cmp_random = 2;
  bit cmp_holding = 0;
  word_t cmp_held;
  word_t memory_words[$];
  int memory_line_start[$];
  int memory_line_count[$];
  bit memory_line_sof[$];
  int memory_open_start = 0;
  int memory_open_words = 0;
  bit memory_open_sof = 0;
  int memory_lines_visible = 0;

  task automatic take_word(input word_t actual);
    expected_word_t expected;
    int slot;
    slot = 0;
    if (expected_word_position >= expected_words.size()) begin
      report_error($sformatf("enc_cmp gave a word that no case expects: sof %b eol %b data %032h", actual.sof, actual.eol, actual.data));
    end else begin
      expected = expected_words[expected_word_position];
      slot = expected.slot;
      if (actual !== expected.word) begin
        word_mismatches++;
        if (word_mismatches <= PRINT_LIMIT) begin
          report_error($sformatf("enc_cmp mismatch, case %s line %0d word %0d: sof %b eol %b data %032h, expected sof %b eol %b data %032h",
                                 case_list[expected.case_id].name, expected.line, expected.index, actual.sof, actual.eol, actual.data,
                                 expected.word.sof, expected.word.eol, expected.word.data));
        end else begin
          errors++;
        end
      end
      expected_word_position++;
    end

    if (memory_open_words == 0) begin
      memory_open_start = memory_words.size();
      memory_open_sof = actual.sof;
    end
    memory_words.push_back(actual);
    memory_open_words++;
    if (actual.eol) begin
      if (slot > 0 && memory_open_words > slot) report_error($sformatf("a line of %0d words overflows its slot of %0d", memory_open_words, slot));
      memory_line_start.push_back(memory_open_start);
      memory_line_count.push_back(memory_open_words);
      memory_line_sof.push_back(memory_open_sof);
      memory_open_words = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (cmp_holding && core_sync_second && core_judging) begin
      if (enc_cmp_valid !== 1'b1 || {enc_cmp_sof, enc_cmp_eol, enc_cmp_data} !== cmp_held) begin
        report_error("enc_cmp_valid or its word changed before the transfer");
      end
    end
    if (enc_cmp_valid === 1'b1 && enc_cmp_ready) begin
      if (!core_sync_second) report_error("enc_cmp transfer at an edge at which the core is held in reset");
      transfer_count++;
      take_word({enc_cmp_sof, enc_cmp_eol, enc_cmp_data});
    end
    cmp_holding = enc_cmp_valid === 1'b1 && !enc_cmp_ready;
    cmp_held = {enc_cmp_sof, enc_cmp_eol, enc_cmp_data};
    if (cmp_steps.on) begin
      enc_cmp_ready <= step_ready(cmp_steps, enc_pix_valid && enc_pix_ready === 1'b0,
                                  enc_pix_valid && enc_pix_ready === 1'b1 && enc_pix_eol,
                                  enc_pix_valid && enc_pix_ready === 1'b1,
                                  source_position >= source_queue.size()) && core_judging;
    end else begin
      enc_cmp_ready <= (chance(cmp_random, 100 - cmp_ready_percent) || !core_judging) ? 1'b0 : 1'b1;
    end
    memory_lines_visible <= memory_line_start.size();
  end

  // decoder input, fed by the memory port from complete lines, with raw words put in before chosen lines
  word_t feed_raw[$];
  int feed_raw_line[$];
  int feed_raw_position = 0;
  int feed_line = 0;
  int feed_word = 0;
  int feed_offered = 0;
  int feed_restart = 0;
  int feed_restart_seen = 0;
  int feed_gap_percent = 0;
  int feed_interval = 0;
  bit feed_hold = 0;
  int feed_line_limit = 1 << 30;
  longint feed_last_cycle = 0;
  bit [1:0] feed_marks [int];
  longint accept_cycle [int];
  int unsigned feed_random = 3;
  bit feed_watch_ready = 0;

  always @(posedge core_clk) begin
    bit offered;
    bit go;
    bit raw;
    int index;
    bit sof;
    bit eol;
    offered = dec_cmp_valid;
    if (dec_cmp_valid && dec_cmp_ready === 1'b1) begin
      if (!core_sync_second) report_error("dec_cmp transfer at an edge at which the core is held in reset");
      transfer_count++;
      if (feed_offered < 0) begin
        feed_raw_position++;
      end else begin
        accept_cycle[feed_offered] = cycle;
        feed_word++;
        if (feed_word >= memory_line_count[feed_line]) begin
          feed_line++;
          feed_word = 0;
        end
      end
      feed_last_cycle = cycle;
      offered = 0;
    end
    if (feed_watch_ready && dec_cmp_ready === 1'b1) begin
      feed_watch_ready = 0;
      if (dec_cmp_valid) $display("dec_cmp_ready rose at cycle %0d and a word was taken in that cycle", cycle);
      else report_error("no word was offered in the first cycle of dec_cmp_ready");
    end
    if (feed_restart != feed_restart_seen) begin
      feed_restart_seen = feed_restart;
      offered = 0;
    end
    if (!offered) begin
      go = !feed_hold && !chance(feed_random, feed_gap_percent) && (cycle + 1 - feed_last_cycle >= longint'(feed_interval));
      raw = feed_raw_position < feed_raw.size() && feed_word == 0 && feed_line >= feed_raw_line[feed_raw_position];
      if (go && raw) begin
        feed_offered = -1;
        dec_cmp_valid <= 1'b1;
        dec_cmp_sof <= feed_raw[feed_raw_position].sof;
        dec_cmp_eol <= feed_raw[feed_raw_position].eol;
        dec_cmp_data <= feed_raw[feed_raw_position].data;
      end else if (go && feed_line < memory_lines_visible && feed_line < feed_line_limit) begin
        index = memory_line_start[feed_line] + feed_word;
        sof = feed_word == 0 && memory_line_sof[feed_line];
        eol = feed_word == memory_line_count[feed_line] - 1;
        if (feed_marks.exists(index)) {sof, eol} = feed_marks[index];
        feed_offered = index;
        dec_cmp_valid <= 1'b1;
        dec_cmp_sof <= sof;
        dec_cmp_eol <= eol;
        dec_cmp_data <= memory_words[index].data;
      end else begin
        dec_cmp_valid <= 1'b0;
      end
    end
  end

  // decoder output
  expected_segment_t expected_segments[$];
  int expected_segment_position = 0;
  int pix_ready_percent = 100;
  int unsigned pix_random = 4;
  bit pix_holding = 0;
  segment_t pix_held;
  longint dec_line_starts[$];
  bit measure_latency = 0;
  bit latency_has_predecessor = 0;
  longint last_out_cycle = 0;
  // the decoder's pipeline from the completing word to the pixels, with nothing queued ahead
  localparam int PIPELINE_LATENCY = 10;
  int latency_max = 0;
  int latency_min = 1000000;
  int latency_errors = 0;

  task automatic take_segment(input segment_t actual);
    expected_segment_t expected;
    longint start;
    int latency;
    if (expected_segment_position >= expected_segments.size()) begin
      report_error($sformatf("dec_pix gave a segment that no case expects: sof %b eol %b", actual.sof, actual.eol));
      return;
    end
    expected = expected_segments[expected_segment_position];
    expected_segment_position++;
    if (!expected.check_data) begin
      actual.data = expected.segment.data;
    end
    if (actual !== expected.segment) begin
      segment_mismatches++;
      if (segment_mismatches <= PRINT_LIMIT) begin
        report_error($sformatf("dec_pix mismatch, case %s line %0d segment %0d (section ends in word %0d): sof %b eol %b data %060h, expected sof %b eol %b data %060h",
                               case_list[expected.case_id].name, expected.line, expected.index, expected.case_word,
                               actual.sof, actual.eol, actual.data, expected.segment.sof, expected.segment.eol, expected.segment.data));
      end else begin
        errors++;
      end
    end
    if (expected.index == 0) dec_line_starts.push_back(cycle);

    if (measure_latency) begin
      if (!accept_cycle.exists(expected.section_word)) begin
        report_error($sformatf("case %s line %0d segment %0d left before the word holding its section came in", case_list[expected.case_id].name, expected.line, expected.index));
      end else begin
        start = accept_cycle[expected.section_word];
        if (latency_has_predecessor && last_out_cycle - longint'(LOOP_TO_OUTPUT) > start) start = last_out_cycle - longint'(LOOP_TO_OUTPUT);
        latency = int'(cycle - start);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > LATENCY_LIMIT) begin
          latency_errors++;
          if (latency_errors <= PRINT_LIMIT) report_error($sformatf("case %s line %0d segment %0d took %0d cycles, more than %0d", case_list[expected.case_id].name, expected.line, expected.index, latency, LATENCY_LIMIT));
          else errors++;
        end
      end
    end
    last_out_cycle = cycle;
    latency_has_predecessor = 1;
  endtask

  always @(posedge core_clk) begin
    if (pix_holding && core_sync_second && core_judging) begin
      if (dec_pix_valid !== 1'b1 || {dec_pix_sof, dec_pix_eol, dec_pix_data} !== pix_held) begin
        report_error("dec_pix_valid or its segment changed before the transfer");
      end
    end
    if (dec_pix_valid === 1'b1 && dec_pix_ready) begin
      if (!core_sync_second) report_error("dec_pix transfer at an edge at which the core is held in reset");
      transfer_count++;
      take_segment({dec_pix_sof, dec_pix_eol, dec_pix_data});
    end
    pix_holding = dec_pix_valid === 1'b1 && !dec_pix_ready;
    pix_held = {dec_pix_sof, dec_pix_eol, dec_pix_data};
    if (pix_steps.on) begin
      pix_step_end = dec_pix_valid === 1'b1 && dec_pix_ready && pix_step_index == pix_steps.target;
      if (dec_pix_valid === 1'b1 && dec_pix_ready) pix_step_index = dec_pix_eol ? 0 : pix_step_index + 1;
      dec_pix_ready <= step_ready(pix_steps, dec_cmp_valid && dec_cmp_ready === 1'b0, pix_step_end,
                                  dec_cmp_valid && dec_cmp_ready === 1'b1,
                                  feed_line >= memory_plan_lines && feed_raw_position >= feed_raw.size()) && core_judging;
    end else begin
      dec_pix_ready <= (chance(pix_random, 100 - pix_ready_percent) || !core_judging) ? 1'b0 : 1'b1;
    end
  end

  // offers refused while the core runs, which shows that back-pressure reached an input
  int enc_refused = 0;
  int dec_refused = 0;

  always @(posedge core_clk) begin
    if (outputs_known && core_rst_n) begin
      if (enc_pix_valid && enc_pix_ready === 1'b0) enc_refused++;
      if (dec_cmp_valid && dec_cmp_ready === 1'b0) dec_refused++;
    end
  end

  task automatic expect_refusals(input string what);
    $display("%s: enc_pix_ready refused %0d offers and dec_cmp_ready %0d", what, enc_refused, dec_refused);
    if (enc_refused == 0 || dec_refused == 0) report_error($sformatf("%s never filled both FIFOs", what));
  endtask

  // The model of the core's reset synchronizer passes core_rst_n through two stages, so E0 is the first
  // edge that samples it low and the model's second stage is low from just after E1. The block must then
  // hold every handshake output low and complete no transfer until the release has passed both stages.
  bit core_sync_first = 1;
  bit core_sync_second = 1;
  bit core_judging = 0;

  always @(posedge core_clk) begin
    if (!core_sync_second) core_judging <= 1;
    core_sync_second <= core_sync_first;
    core_sync_first <= core_rst_n;
  end

  always @(posedge core_clk) begin
    if (core_judging && !core_sync_second && (enc_pix_ready !== 1'b0 || enc_cmp_valid !== 1'b0 || dec_cmp_ready !== 1'b0 || dec_pix_valid !== 1'b0)) begin
      report_error($sformatf("a handshake output is not low while the core is held in reset: enc_pix_ready %b enc_cmp_valid %b dec_cmp_ready %b dec_pix_valid %b",
                             enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid));
    end
  end

  // handshake outputs change only just after a rising edge of core_clk
  realtime core_edge_time = -1.0;
  bit judge_edges = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(enc_pix_ready or enc_cmp_valid or dec_cmp_ready or dec_pix_valid) begin
    if (judge_edges && $realtime != core_edge_time) begin
      report_error($sformatf("a handshake output changed at %.3f ns, not at a core_clk edge: enc_pix_ready %b enc_cmp_valid %b dec_cmp_ready %b dec_pix_valid %b",
                             $realtime, enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid));
    end
  end

  // handshake outputs known once the first reset has acted
  always @(posedge core_clk) begin
    if (outputs_known && $isunknown({enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid})) begin
      report_error($sformatf("a handshake output is unknown: enc_pix_ready %b enc_cmp_valid %b dec_cmp_ready %b dec_pix_valid %b",
                             enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid));
    end
  end

  // words and lines in memory once every queued frame is stored
  int memory_plan = 0;
  int memory_plan_lines = 0;

  task automatic queue_encoder_frame(input tulip_case entry, input int frame);
    source_item_t item;
    expected_word_t expected;
    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame + 1]; segment++) begin
      item.segment = entry.pixels[segment];
      item.line_start = segment % entry.nseg == 0;
      source_queue.push_back(item);
    end
    for (int word = entry.frame_word[frame]; word < entry.frame_word[frame + 1]; word++) begin
      expected.word = entry.words[word];
      expected.case_id = entry.id;
      expected.line = entry.word_line[word];
      expected.index = entry.word_index[word];
      expected.slot = slot_words(entry.ratio, entry.nseg);
      expected_words.push_back(expected);
    end
  endtask

  // memory_base is the memory's index of the frame's first word
  task automatic queue_decoder_frame(input tulip_case entry, input int frame, input int memory_base);
    expected_segment_t expected;
    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame + 1]; segment++) begin
      expected.segment = entry.decoded[segment];
      expected.case_id = entry.id;
      expected.line = segment / entry.nseg;
      expected.index = segment % entry.nseg;
      expected.case_word = entry.sections[segment];
      expected.section_word = memory_base + entry.sections[segment] - entry.frame_word[frame];
      expected.check_data = 1;
      expected_segments.push_back(expected);
    end
  endtask

  task automatic queue_frame(input tulip_case entry, input int frame);
    queue_encoder_frame(entry, frame);
    queue_decoder_frame(entry, frame, memory_plan);
    memory_plan += entry.frame_word[frame + 1] - entry.frame_word[frame];
    memory_plan_lines += entry.lines;
  endtask

  task automatic queue_case(input tulip_case entry);
    for (int frame = 0; frame < entry.frames; frame++) queue_frame(entry, frame);
  endtask

  function automatic int progress();
    return source_position + expected_word_position + expected_segment_position + feed_line + feed_raw_position;
  endfunction

  task automatic wait_drained(input string what);
    int seen;
    longint moved;
    seen = -1;
    moved = cycle;
    forever begin
      @(negedge core_clk);
      if (source_position >= source_queue.size() && expected_word_position >= expected_words.size() && expected_segment_position >= expected_segments.size()) break;
      if (progress() != seen) begin
        seen = progress();
        moved = cycle;
      end else if (cycle - moved > 5000) begin
        report_error($sformatf("%s stopped: %0d of %0d segments in, %0d of %0d words out, %0d of %0d segments out, memory line %0d of %0d fed",
                               what, source_position, source_queue.size(), expected_word_position, expected_words.size(),
                               expected_segment_position, expected_segments.size(), feed_line, memory_line_start.size()));
        finish_test();
      end
    end
  endtask

  // waits until the decoder has given out the segment at this position of its expected stream
  task automatic wait_decoded(input int position);
    longint start;
    start = cycle;
    while (expected_segment_position <= position) begin
      @(negedge core_clk);
      if (cycle - start > 20000) fail_now($sformatf("decoder output stopped at %0d of %0d segments", expected_segment_position, expected_segments.size()));
    end
  endtask

  task automatic settle_idle();
    repeat (100) @(negedge core_clk);
    if (feed_line != memory_line_start.size() || feed_raw_position != feed_raw.size()) begin
      report_error($sformatf("the decoder took %0d of %0d stored lines and %0d of %0d raw words", feed_line, memory_line_start.size(), feed_raw_position, feed_raw.size()));
    end
    if (memory_open_words != 0) report_error("the encoder left a line without enc_cmp_eol");
  endtask

  function automatic real mean_interval(input longint starts[$], input int first);
    if (starts.size() < first + 2) return 0.0;
    return real'(starts[starts.size() - 1] - starts[first]) / real'(starts.size() - 1 - first);
  endfunction

  function automatic int round_cycles(input real value);
    return $rtoi(value + 0.5);
  endfunction

  // drops everything in flight, keeps the memory's first lines and restarts the decoder at a line
  task automatic abort_streams(input int keep_lines, input int restart_line);
    source_position = source_queue.size();
    source_restart++;
    expected_word_position = expected_words.size();
    expected_segment_position = expected_segments.size();
    while (memory_line_start.size() > keep_lines) begin
      void'(memory_line_start.pop_back());
      void'(memory_line_count.pop_back());
      void'(memory_line_sof.pop_back());
    end
    memory_plan = keep_lines == 0 ? 0 : memory_line_start[keep_lines - 1] + memory_line_count[keep_lines - 1];
    memory_plan_lines = keep_lines;
    while (memory_words.size() > memory_plan) void'(memory_words.pop_back());
    memory_open_words = 0;
    memory_lines_visible = keep_lines;
    feed_line = restart_line;
    feed_word = 0;
    feed_restart++;
    feed_raw_position = feed_raw.size();
    accept_cycle.delete();
    latency_has_predecessor = 0;
  endtask

  // configuration
  task automatic settle_ring();
    repeat (10) @(posedge ring_clk);
    @(negedge core_clk);
  endtask

  // stages a case's configuration and arms both halves with it
  task automatic configure(input tulip_case entry);
    ring.stage(entry.ratio, entry.nseg, entry.carry_cap);
    ring.arm(2'b11);
    settle_ring();
  endtask

  // writes only the fields that differ, so that a change in the middle of a frame is quick
  task automatic reconfigure(input tulip_case from, input tulip_case to);
    if (to.ratio != from.ratio) ring.write(8'h01, 16'(to.ratio));
    if (to.nseg != from.nseg) ring.write(8'h02, 16'(to.nseg));
    if (to.carry_cap != from.carry_cap) ring.write(8'h03, 16'(to.carry_cap));
    ring.arm(2'b11);
    if (source_position >= source_queue.size()) report_error("the encoder finished its frame before the configuration write");
    if (expected_segment_position >= expected_segments.size()) report_error("the decoder finished its frame before the configuration write");
    settle_ring();
  endtask

  task automatic power_on();
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40.2;
    core_rst_n = 1'b1;
    #18.1;
    ring_rst_n = 1'b1;
    outputs_known = 1;
    wait_ready("power-on");
    repeat (3) @(posedge ring_clk);
    judge_edges = 1;
    ring.judge_edges = 1;
  endtask

  task automatic wait_ready(input string what);
    longint start;
    start = cycle;
    while (!(enc_pix_ready === 1'b1 && dec_cmp_ready === 1'b1)) begin
      @(negedge core_clk);
      if (cycle - start > 2000) fail_now($sformatf("the halves did not become ready after %s", what));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring.read(address, value);
    if (value !== expected) report_error($sformatf("%s reads %04h, expected %04h", what, value, expected));
  endtask

  task automatic set_traffic(input int source_gap, input int feed_gap, input int cmp_ready, input int pix_ready);
    source_gap_percent = source_gap;
    feed_gap_percent = feed_gap;
    cmp_ready_percent = cmp_ready;
    pix_ready_percent = pix_ready;
  endtask

  // sustained 2:1 traffic: throughput, latency and the activity for power
  task automatic test_workload();
    tulip_case workload;
    real enc_mean;
    real dec_mean;
    load_case("workload", workload);
    configure(workload);
    set_traffic(0, 0, 100, 100);
    measure_latency = 1;
    enc_line_starts.delete();
    dec_line_starts.delete();
    queue_case(workload);
    queue_case(workload);
    wait_drained("workload");
    settle_idle();
    enc_mean = mean_interval(enc_line_starts, 1);
    dec_mean = mean_interval(dec_line_starts, 1);
    $display("workload: %0d lines in, %0d out, mean line cycles %.2f in and %.2f out, latency %0d to %0d",
             enc_line_starts.size(), dec_line_starts.size(), enc_mean, dec_mean, latency_min, latency_max);
    $display("FIGURE enc_line_cycles %0d", round_cycles(enc_mean));
    $display("FIGURE dec_line_cycles %0d", round_cycles(dec_mean));
    $display("FIGURE dec_latency_cycles %0d", latency_max);
    if (round_cycles(enc_mean) > workload.nseg) report_error($sformatf("the encoder takes %.2f cycles a line", enc_mean));
    if (round_cycles(dec_mean) > workload.nseg) report_error($sformatf("the decoder takes %.2f cycles a line", dec_mean));
  endtask

  // 3:1 and 4:1 with stalls on every port, and a configuration write in the middle of the last frame
  task automatic test_ratios();
    tulip_case first;
    tulip_case second;
    int last_frame_start;
    if (seed % 2 == 1) begin
      load_case("ratio3", first);
      load_case("ratio4", second);
    end else begin
      load_case("ratio4", first);
      load_case("ratio3", second);
    end
    configure(first);
    if (seed % 2 == 1) set_traffic(20, 20, 70, 70);
    else set_traffic(5, 5, 35, 35);
    for (int frame = 0; frame < first.frames - 1; frame++) queue_frame(first, frame);

    // the last frame starts from empty pipes, so that the write lands in the middle of it in both halves
    wait_drained("ratios");
    last_frame_start = expected_segments.size();
    queue_frame(first, first.frames - 1);
    wait_decoded(last_frame_start);
    reconfigure(first, second);
    queue_case(second);
    wait_drained("ratios");
    settle_idle();
    if (seed % 2 == 0) expect_refusals("ratios");
  endtask

  // one word every few cycles shows the plain pipeline latency
  task automatic test_starved();
    tulip_case workload;
    load_case("workload", workload);
    configure(workload);
    set_traffic(0, 0, 100, 100);
    feed_interval = 4;
    measure_latency = 1;
    queue_frame(workload, 0);
    wait_drained("starved");
    settle_idle();
    $display("starved decoder: latency %0d to %0d", latency_min, latency_max);
    $display("FIGURE dec_starved_latency_cycles %0d", latency_max);
    if (latency_max != PIPELINE_LATENCY) begin
      fail_now($sformatf("starved decoder: plain pipeline latency %0d, specified %0d", latency_max, PIPELINE_LATENCY));
    end
  endtask

  task automatic test_short();
    tulip_case short_lines;
    load_case("short", short_lines);
    configure(short_lines);
    set_traffic(0, 0, 35, 20);

    // The second frame, whose lines end in three words at once, goes last, because its cheap lines
    // would let the FIFOs drain between the busy frames.
    queue_frame(short_lines, 0);
    queue_frame(short_lines, 0);
    queue_frame(short_lines, 1);
    wait_drained("short");
    settle_idle();
    expect_refusals("short");
  endtask

  // Stepped back-pressure at an odd nseg (oddstall: 2:1, nseg 21, carry cap 93, a frame of 114 lines that
  // codes mostly in coded sections). The encoder's output is held until its input has refused for 200
  // cycles, then let through a cycle at a time until the input takes a line's last segment, so that the
  // pipeline is often stopped in the cycle after an odd line; the decoder's output is stepped the same way
  // around a segment of its output lines chosen at random for each step. Every word and segment is checked
  // against the model.
  task automatic test_odd_stall();
    tulip_case entry;
    load_case("oddstall", entry);
    configure(entry);
    set_traffic(0, 0, 100, 100);
    start_steps(cmp_steps, entry.nseg, 32'h5bd1e995 ^ seed);
    start_steps(pix_steps, entry.nseg, 32'h27d4eb2f ^ seed);
    pix_step_index = 0;
    queue_case(entry);
    wait_drained("odd_stall");
    cmp_steps.on = 0;
    pix_steps.on = 0;
    settle_idle();
    $display("odd_stall: %0d encoder steps and %0d decoder steps ended in a trickle", cmp_steps.rounds, pix_steps.rounds);
    if (cmp_steps.rounds < 10 || pix_steps.rounds < 10) report_error("odd_stall: fewer than 10 steps at either half");
  endtask

  // directed cases, each back to back with every port free, the decoder reading from a full memory
  task automatic test_directed();
    string names[$];
    tulip_case entry;
    real enc_mean;
    real dec_mean;
    int allowed;
    longint start;
    names = '{"zerospend2", "zerospend3", "zerospend4", "flat2", "flat3", "flat4", "coded2", "coded3", "spikes2", "odd", "carrycap", "carrycap64", "frames3", "nearflat2", "nearflat3", "nearflat4", "blankline2"};
    set_traffic(0, 0, 100, 100);
    measure_latency = 1;
    foreach (names[i]) begin
      load_case(names[i], entry);
      configure(entry);
      enc_line_starts.delete();
      dec_line_starts.delete();
      feed_hold = 1;
      queue_case(entry);
      start = cycle;
      while (expected_word_position < expected_words.size() || memory_lines_visible < memory_plan_lines) begin
        @(negedge core_clk);
        if (cycle - start > 20000) fail_now($sformatf("%s: the encoder stopped at word %0d of %0d", names[i], expected_word_position, expected_words.size()));
      end
      feed_hold = 0;
      wait_drained(names[i]);
      settle_idle();
      enc_mean = mean_interval(enc_line_starts, 1);
      dec_mean = mean_interval(dec_line_starts, 1);
      allowed = entry.nseg + entry.nseg % 2;
      $display("%s: mean line cycles %.2f in and %.2f out, %0d allowed", names[i], enc_mean, dec_mean, allowed);
      if (enc_line_starts.size() > 2 && round_cycles(enc_mean) > allowed) report_error($sformatf("%s: the encoder takes %.2f cycles a line", names[i], enc_mean));
      if (dec_line_starts.size() > 2 && round_cycles(dec_mean) > allowed) report_error($sformatf("%s: the decoder takes %.2f cycles a line", names[i], dec_mean));
    end
    $display("directed cases: latency %0d to %0d", latency_min, latency_max);
  endtask

  // The reset falls between two edges while all four core ports carry traffic. Every output that is high
  // between E0 and E1 must fall just after E1; from E2 on the monitors above hold the outputs low and
  // refuse any transfer. With free ports the two ready outputs must still be high between E0 and E1.
  task automatic drop_core_reset(input bit readies_free);
    longint start;
    logic [3:0] outputs_e0;
    logic [3:0] outputs_e1;
    realtime e1_time;
    int taken;
    start = cycle;
    forever begin
      @(negedge core_clk);
      if (enc_pix_valid && dec_cmp_valid && enc_pix_ready === 1'b1 && dec_cmp_ready === 1'b1 && enc_cmp_valid === 1'b1 && dec_pix_valid === 1'b1) break;
      if (cycle - start > 500) begin
        report_error("the core reset found no cycle with traffic on all four ports");
        break;
      end
    end
    #(core_period_ns * 0.13);
    core_rst_n = 1'b0;
    $display("core_rst_n fell at %.3f ns, %.3f ns after the last core_clk edge", $realtime, $realtime - core_edge_time);
    taken = transfer_count;

    // E0, then the cycle before E1
    @(posedge core_clk);
    @(negedge core_clk);
    outputs_e0 = {enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid};
    @(posedge core_clk);
    e1_time = $realtime;
    #(core_period_ns * 0.2);
    outputs_e1 = {enc_pix_ready, enc_cmp_valid, dec_cmp_ready, dec_pix_valid};
    $display("enc_pix_ready enc_cmp_valid dec_cmp_ready dec_pix_valid: %b between E0 and E1, %b after E1 at %.3f ns; %0d transfers at E0 and E1",
             outputs_e0, outputs_e1, e1_time, transfer_count - taken);
    if (readies_free && (outputs_e0[3] !== 1'b1 || outputs_e0[1] !== 1'b1)) begin
      report_error($sformatf("a ready output fell before E1: enc_pix_ready %b dec_cmp_ready %b between E0 and E1", outputs_e0[3], outputs_e0[1]));
    end
    if (outputs_e1 !== 4'b0000) report_error($sformatf("handshake outputs %b just after E1, expected all low", outputs_e1));
    if (outputs_e0 === 4'b0000) report_error("no handshake output was high between E0 and E1, so none was seen to fall");
  endtask

  // the bench offers a segment, and a word when the memory holds one, for the first cycle of ready
  task automatic release_core_reset(input bit word_waiting);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    source_watch_ready = 1;
    feed_watch_ready = word_waiting;
  endtask

  // A reset of the core alone, after an odd and after an even number of ARM writes. The staging registers
  // differ from the armed configuration each time, so the halves show which one the core received.
  task automatic test_core_reset();
    tulip_case first;
    tulip_case second;
    int pass_lines;
    int resume;
    load_case("ratio3", first);
    load_case("ratio4", second);
    set_traffic(0, 0, 80, 80);
    configure(first);
    if (ring.arm_writes % 2 == 0) ring.arm(2'b11);

    // a complete pass that the memory keeps
    queue_case(first);
    wait_drained("first pass");
    pass_lines = memory_line_start.size();
    ring.stage(second.ratio, second.nseg, second.carry_cap);

    // core reset in the middle of a pass, with the ring clock stopped so the configuration cannot arrive
    resume = expected_segments.size() + first.nseg + 20;
    queue_case(first);
    wait_decoded(resume);
    $display("core reset after %0d ARM writes", ring.arm_writes);
    drop_core_reset(0);
    abort_streams(pass_lines, 0);
    for (int frame = 0; frame < first.frames; frame++) queue_decoder_frame(first, frame, first.frame_word[frame]);
    queue_case(first);
    ring_clock_enabled = 0;
    repeat (20) @(negedge core_clk);
    release_core_reset(1);
    repeat (300) begin
      @(negedge core_clk);
      if (enc_pix_ready !== 1'b0 || dec_cmp_ready !== 1'b0) begin
        report_error("a half became ready before the ring clock ran to send the configuration");
        break;
      end
    end
    ring_clock_enabled = 1;
    wait_ready("the first core reset");
    wait_decoded(expected_segment_position);
    settle_ring();
    read_expect(8'h05, 16'd1, "ENC_FRAMES at the first frame after a core reset");
    read_expect(8'h06, 16'd1, "DEC_FRAMES at the first frame after a core reset");
    wait_drained("the pass after the first core reset");
    read_expect(8'h01, 16'(second.ratio), "RATIO after a core reset");
    read_expect(8'h02, 16'(second.nseg), "SEGMENTS after a core reset");

    // core reset while an ARM write is posted, after an even number of ARM writes; ARM = 0 copies nothing
    pass_lines = memory_line_start.size();
    resume = expected_segments.size() + first.nseg + 20;
    queue_case(first);
    wait_decoded(resume);
    if (ring.arm_writes % 2 == 0) ring.arm(2'b00);
    fork
      ring.arm(2'b11);
      begin
        wait (ring.arm_writes % 2 == 0);
        repeat (2) @(posedge core_clk);
        $display("core reset after %0d ARM writes", ring.arm_writes);
        drop_core_reset(0);
      end
    join
    abort_streams(pass_lines, pass_lines);
    queue_case(second);
    ring.write(8'h01, 16'(first.ratio));
    release_core_reset(0);
    wait_ready("the second core reset");
    wait_drained("the pass after the second core reset");
    read_expect(8'h01, 16'(first.ratio), "RATIO after a core reset");
    settle_idle();
  endtask

  task automatic check_ring_protocol();
    logic [15:0] value;
    read_expect(8'h00, 16'h7FBC, "ID");
    read_expect(8'h01, 16'd0, "RATIO after reset");
    read_expect(8'h02, 16'd256, "SEGMENTS after reset");
    read_expect(8'h03, 16'd128, "CARRY_CAP after reset");
    read_expect(8'h07, 16'd0, "ESCAPES");
    read_expect(8'h08, 16'd0, "ARM, which is write-only");
    read_expect(8'h09, 16'd0, "an unmapped address");
    ring.write(8'h00, 16'h1234);
    read_expect(8'h00, 16'h7FBC, "ID after a write");
    ring.write(8'h40, 16'h5555);
    read_expect(8'h40, 16'd0, "an unmapped address after a write");
    ring.write(8'h02, 16'd5);
    read_expect(8'h02, 16'd16, "SEGMENTS after a write of 5");
    ring.write(8'h02, 16'h01FF);
    read_expect(8'h02, 16'd256, "SEGMENTS after a write of 511");
    ring.write(8'h03, 16'd200);
    read_expect(8'h03, 16'd128, "CARRY_CAP after a write of 200");
    ring.write(8'h03, 16'd0);
    read_expect(8'h03, 16'd0, "CARRY_CAP after a write of 0");
    ring.write(8'h01, 16'hFFF3);
    read_expect(8'h01, 16'd3, "RATIO after a write of FFF3");

    // packets for other nodes, a done packet, a lone header and a run of three beats
    ring.send('{{1'b1, 16'h2801}, {1'b1, 16'h0001}});
    ring.send('{{1'b1, 16'h0C01}, {1'b1, 16'h0002}});
    ring.send('{{1'b1, 16'h0803}});
    ring.send('{{1'b1, 16'h0803}, {1'b1, 16'd100}, {1'b1, 16'd50}});
    read_expect(8'h01, 16'd3, "RATIO after packets for other nodes");
    read_expect(8'h03, 16'd100, "CARRY_CAP after a run of three beats");
    ring.read(8'h04, value);
    $display("STATUS %04h before any frame", value);
  endtask

  // A ring reset in the middle of a frame, with a packet in the first two ring cycles after its release and
  // another right after it in the third. Both are cut or follow a valid beat, so the node drops both, and
  // the core keeps the configuration that it holds.
  task automatic ring_reset_midframe(input tulip_case entry, input bit with_arm);
    int executed;
    int reads;
    queue_frame(entry, 0);
    wait_decoded(expected_segments.size() - entry.lines * entry.nseg + entry.nseg / 2);
    if (with_arm) begin
      fork
        ring.arm(2'b11);
        begin
          executed = ring.packets_executed;
          wait (ring.packets_executed != executed);
          @(negedge ring_clk);
          $display("ring reset after %0d ARM writes, the last one posted in flight", ring.arm_writes);
          ring_rst_n = 1'b0;
        end
      join
    end else begin
      @(negedge ring_clk);
      #1.7;
      $display("ring reset after %0d ARM writes", ring.arm_writes);
      ring_rst_n = 1'b0;
    end
    if (source_position >= source_queue.size()) report_error("the encoder finished the frame before the ring reset");
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    executed = ring.packets_executed;
    reads = ring.reads_seen;
    ring.push('{{1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd5}, {1'b1, ring.header(1'b0, 8'h00)}, {1'b1, 16'h0000}});
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.drain();
    if (ring.packets_executed != executed || ring.reads_seen != reads) report_error("a packet in the first three ring cycles after the release was taken");
    read_expect(8'h04, 16'd0, "STATUS after a ring reset");
    read_expect(8'h05, 16'd0, "ENC_FRAMES after a ring reset");
    read_expect(8'h06, 16'd0, "DEC_FRAMES after a ring reset");
    read_expect(8'h01, 16'd0, "RATIO after a ring reset");
    read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
    read_expect(8'h03, 16'd128, "CARRY_CAP after a ring reset");
    settle_ring();
    queue_frame(entry, 0);
    wait_drained("the frame after a ring reset");
  endtask

  task automatic find_default_case(output tulip_case found);
    load_case("workload", found);
    if (found.ratio != 0 || found.nseg != 256 || found.carry_cap != 128) fail_now("the workload does not use the reset configuration");
  endtask

  task automatic test_ring_reset();
    tulip_case first;
    tulip_case second;
    load_case("ratio3", first);
    load_case("ratio4", second);
    set_traffic(10, 10, 80, 80);
    check_ring_protocol();
    configure(first);
    if (ring.arm_writes % 2 == 0) ring.arm(2'b11);
    ring_reset_midframe(first, 0);
    configure(second);
    if (ring.arm_writes % 2 == 0) ring.arm(2'b11);
    ring_reset_midframe(second, 1);
    settle_idle();
  endtask

  // ring_rst_n falls between two ring_clk edges. A run of beats that is still being copied between E0
  // and E1 must leave ring_out_valid high there and low just after E1.
  task automatic drop_ring_reset(input bit beats_flowing);
    logic valid_e0;
    logic valid_e1;
    @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    valid_e0 = ring_out_valid;
    @(posedge ring_clk);
    #1.0;
    valid_e1 = ring_out_valid;
    $display("ring_out_valid %b between E0 and E1 and %b after E1", valid_e0, valid_e1);
    if (beats_flowing && valid_e0 !== 1'b1) report_error("ring_out_valid fell before E1 while a run of beats was being copied");
    if (valid_e1 !== 1'b0) report_error("ring_out_valid is not low just after E1");
    while (ring.beat_queue.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  // releases ring_rst_n between two edges, with these beats from the first ring cycle after the release on
  task automatic release_ring_reset(input logic [16:0] beats[$]);
    @(negedge ring_clk);
    ring.push(beats);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.drain();
  endtask

  // a stored frame again, as raw words fed in front of the memory line given
  task automatic replay_stored_frame(input tulip_case entry, input int first_line, input int feed_position);
    for (int line = first_line; line < first_line + entry.lines; line++) begin
      for (int index = 0; index < memory_line_count[line]; index++) begin
        feed_raw.push_back(memory_words[memory_line_start[line] + index]);
        feed_raw_line.push_back(feed_position);
      end
    end
    queue_decoder_frame(entry, 0, memory_line_start[first_line]);
  endtask

  // The encoder codes odd (3:1, 17 segments, cap 128) while the decoder decodes a stored frame of
  // carrycap64 (2:1, 64 segments, cap 64), and a ring reset falls in the middle of both frames. The
  // memory feed is held at each frame that needs a new decoder configuration until ARM has posted it.
  // The decoder's ARM write must land while the decoder replays the stored frame a second time. It comes
  // after the ring reset, three register reads and a staging, which take a fixed time on the ring clock,
  // while the replays take a number of core cycles; at a short core period the decoder would finish the
  // replay first. So the feed is also held once the second replay's first line is in, and let go at the
  // first core cycle after the ARM write's first beat is on the ring: the write then lands inside the
  // replay at any core period, and the decoder is taking words again while ARM crosses to the core. The
  // decoder still has three lines of the replay to decode against the write's time on the ring and its
  // crossing, so the check that it had not finished the replay when the write came back can still fail.
  task automatic test_split_config();
    tulip_case coded;
    tulip_case stored;
    tulip_case defaults;
    int stored_lines;
    int encoder_start;
    int replay_start;
    int second_replay;
    int coded_start;
    int second_coded;
    int replay_word;
    int hold_word;
    longint start;
    load_case("odd", coded);
    load_case("carrycap64", stored);
    find_default_case(defaults);
    set_traffic(10, 10, 80, 80);

    // a 2:1 frame coded and stored with both halves on its configuration
    configure(stored);
    queue_frame(stored, 0);
    wait_drained("the stored frame");
    stored_lines = memory_line_start.size();

    // only the encoder takes the new configuration
    ring.stage(coded.ratio, coded.nseg, coded.carry_cap);
    ring.arm(2'b01);
    settle_ring();
    feed_line_limit = stored_lines;
    replay_start = expected_segments.size();
    replay_stored_frame(stored, 0, stored_lines);
    second_replay = expected_segments.size();
    replay_word = feed_raw.size();
    replay_stored_frame(stored, 0, stored_lines);
    hold_word = replay_word + memory_line_count[0];
    encoder_start = source_queue.size();
    coded_start = expected_segments.size();
    queue_frame(coded, 0);

    // the hold, set as soon as the second replay's first line has been taken, at most one word later
    fork
      begin
        while (feed_raw_position < hold_word) @(negedge core_clk);
        feed_hold = 1;
      end
    join_none

    // ring reset with both halves in the middle of their frames
    while (source_position < encoder_start + coded.nseg || expected_segment_position < replay_start + 8) @(negedge core_clk);
    $display("ring reset with the encoder at segment %0d of its 3:1 frame and the decoder at segment %0d of its 2:1 frame",
             source_position - encoder_start, expected_segment_position - replay_start);
    drop_ring_reset(0);
    if (source_position >= encoder_start + coded.lines * coded.nseg) report_error("the encoder finished its frame before the ring reset took effect");
    if (expected_segment_position >= second_replay) report_error("the decoder finished its frame before the ring reset took effect");
    release_ring_reset('{});
    read_expect(8'h01, 16'd0, "RATIO after a ring reset");
    read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
    read_expect(8'h03, 16'd128, "CARRY_CAP after a ring reset");
    ring.stage(coded.ratio, coded.nseg, coded.carry_cap);

    // with nothing armed since, each half must go on with the configuration that it holds
    encoder_start = source_queue.size();
    second_coded = expected_segments.size();
    queue_frame(coded, 0);
    start = cycle;
    while (source_position <= encoder_start || expected_segment_position <= second_replay || !feed_hold) begin
      @(negedge core_clk);
      if (cycle - start > 20000) fail_now("the encoder's second frame or the decoder's held replay did not come");
    end

    // the decoder takes the 3:1 configuration in the middle of its frame; the encoder's armed one is
    // back at its reset value, and the ARM write posts it too
    $display("ARM for the decoder issued at cycle %0d, with the decoder out to segment %0d of %0d of the second replay (from segment %0d of the run) and the feed held after %0d of its %0d words",
             cycle, expected_segment_position - second_replay, coded_start - second_replay, second_replay, feed_raw_position - replay_word, feed_raw.size() - replay_word);
    fork
      ring.arm(2'b10);
      begin
        @(posedge ring_clk);
        @(negedge core_clk);
        feed_hold = 0;
        $display("feed let go at cycle %0d, with the ARM write's first beat on the ring", cycle);
      end
    join
    $display("ARM write executed and its beats drained by cycle %0d, with the decoder out to segment %0d of %0d of the second replay",
             cycle, expected_segment_position - second_replay, coded_start - second_replay);
    if (expected_segment_position >= coded_start) report_error("the decoder finished the stored frame before ARM was written");
    settle_ring();
    feed_line_limit = memory_plan_lines;
    queue_frame(defaults, 0);
    ring.stage(defaults.ratio, defaults.nseg, defaults.carry_cap);

    // and the reset value for the last frame, once the decoder is in the second 3:1 frame
    wait_decoded(second_coded);
    ring.arm(2'b10);
    settle_ring();
    feed_line_limit = 1 << 30;
    wait_drained("split configuration");
    settle_idle();
  endtask

  // Both resets fall between clock edges with traffic flowing and rise again between edges, with an
  // access in the first cycle that each allows. After the ring resets come the cut packets: a header in
  // the second cycle and its data beat in the third, and a header in the third after a valid beat.
  task automatic test_reset_edges();
    tulip_case entry;
    int pass_lines;
    int resume;
    int executed;
    load_case("ratio3", entry);
    set_traffic(0, 0, 100, 100);
    configure(entry);

    // core reset in the middle of a pass, with every port free
    queue_case(entry);
    wait_drained("first pass");
    pass_lines = memory_line_start.size();
    resume = expected_segments.size() + entry.nseg + 20;
    queue_case(entry);
    wait_decoded(resume);
    drop_core_reset(1);
    abort_streams(pass_lines, 0);
    for (int frame = 0; frame < entry.frames; frame++) queue_decoder_frame(entry, frame, entry.frame_word[frame]);
    queue_case(entry);
    repeat (6) @(negedge core_clk);
    release_core_reset(1);
    wait_ready("the core reset");

    // ring reset in the middle of a run of copied beats, with the core pass going on
    @(negedge ring_clk);
    ring.push('{{1'b1, 16'h2000}, {1'b1, 16'h0001}, {1'b1, 16'h0002}, {1'b1, 16'h0003}, {1'b1, 16'h0004}, {1'b1, 16'h0005}, {1'b1, 16'h0006}, {1'b1, 16'h0007}});
    repeat (3) @(posedge ring_clk);
    drop_ring_reset(1);
    if (expected_segment_position >= expected_segments.size()) report_error("the core pass ended before the ring reset");
    executed = ring.packets_executed;
    release_ring_reset('{17'h0, {1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd5}, 17'h0, {1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd77}});
    if (ring.packets_executed != executed + 1) report_error($sformatf("%0d packets executed after the release with a cut packet, expected 1", ring.packets_executed - executed));
    read_expect(8'h03, 16'd77, "CARRY_CAP after a packet cut by the ring reset and the packet after it");

    // a header in the third cycle after a valid beat in the second
    drop_ring_reset(0);
    executed = ring.packets_executed;
    release_ring_reset('{17'h0, {1'b1, 16'h1234}, {1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd9}, 17'h0, {1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd33}});
    if (ring.packets_executed != executed + 1) report_error($sformatf("%0d packets executed after the release with a header in the third cycle, expected 1", ring.packets_executed - executed));
    read_expect(8'h03, 16'd33, "CARRY_CAP after a header in the third cycle and the packet after it");

    // the earliest packet: idle in the first three cycles, the header in the fourth
    drop_ring_reset(0);
    executed = ring.packets_executed;
    release_ring_reset('{17'h0, 17'h0, 17'h0, {1'b1, ring.header(1'b1, 8'h03)}, {1'b1, 16'd44}});
    if (ring.packets_executed != executed + 1) report_error("the first packet that the released node may take was not executed");
    read_expect(8'h03, 16'd44, "CARRY_CAP after the first packet after a ring reset");
    read_expect(8'h01, 16'd0, "RATIO after three ring resets");

    // the core keeps its configuration through the ring resets
    wait_drained("the pass after the core reset");
    queue_case(entry);
    wait_drained("the pass after the ring resets");
    settle_idle();
  endtask

  // the first line of a case's frame sent as a frame of its own, for the encoder and, if decoded, the decoder
  task automatic queue_line_frame(input tulip_case entry, input int frame, input bit eol_missing, input bit decoded);
    source_item_t item;
    expected_word_t expected;
    expected_segment_t segment_expected;
    int end_word;
    end_word = entry.frame_word[frame];
    while (end_word < entry.frame_word[frame + 1] && entry.word_line[end_word] == frame * entry.lines) end_word++;
    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame] + entry.nseg; segment++) begin
      item.segment = entry.pixels[segment];
      item.line_start = segment == entry.frame_segment[frame];
      source_queue.push_back(item);
    end
    if (eol_missing) source_queue[source_queue.size() - 1].segment.eol = 1'b0;
    for (int word = entry.frame_word[frame]; word < end_word; word++) begin
      expected.word = entry.words[word];
      expected.case_id = entry.id;
      expected.line = entry.word_line[word];
      expected.index = entry.word_index[word];
      expected.slot = slot_words(entry.ratio, entry.nseg);
      expected_words.push_back(expected);
    end
    if (!decoded) return;
    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame] + entry.nseg; segment++) begin
      segment_expected.segment = entry.decoded[segment];
      segment_expected.case_id = entry.id;
      segment_expected.line = segment / entry.nseg;
      segment_expected.index = segment % entry.nseg;
      segment_expected.case_word = entry.sections[segment];
      segment_expected.section_word = memory_plan + entry.sections[segment] - entry.frame_word[frame];
      segment_expected.check_data = 1;
      expected_segments.push_back(segment_expected);
    end
    memory_plan += end_word - entry.frame_word[frame];
    memory_plan_lines++;
  endtask

  // releases the core reset with nothing offered and waits until both halves are ready
  task automatic release_core_idle();
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    wait_ready("a core reset");
  endtask

  // a core reset sampled low at five edges from the next one, with every stream dropped
  task automatic core_reset_idle();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    abort_streams(0, 0);
    release_core_idle();
  endtask

  // reads the three status registers; kept is 0 if any differs
  task automatic read_status(input logic [15:0] enc_frames, input logic [15:0] status, input logic [15:0] dec_frames, input string what, output bit kept);
    logic [15:0] value [3];
    ring.read(8'h05, value[0]);
    ring.read(8'h04, value[1]);
    ring.read(8'h06, value[2]);
    kept = value[0] === enc_frames && value[1] === status && value[2] === dec_frames;
    if (!kept) begin
      report_error($sformatf("%s: ENC_FRAMES %04h STATUS %04h DEC_FRAMES %04h, expected %04h %04h %04h",
                             what, value[0], value[1], value[2], enc_frames, status, dec_frames));
    end
  endtask

  task automatic find_line_case(output tulip_case found);
    load_case("nearflat2", found);
    if (found.ratio != 0 || found.nseg != 16 || found.carry_cap != 128) fail_now("nearflat2 is not coded at 2:1 with 16 segments and a carry cap of 128");
  endtask

  // A core reset right after a start of frame must not lose the snapshot of that start of frame. Frame C
  // starts 20 to 60 cycles after frame B, so that for the short spacings B's post still waits for its
  // acknowledgement, and E0 follows C's snapshot at once. Each spacing is tried after one and after two
  // leading frames, so that C's post moves the toggle either way. B ends without eol, and only C's
  // snapshot reports that.
  task automatic test_status_core_reset();
    tulip_case entry;
    int first;
    longint b_start;
    longint c_start;
    int decoded_first;
    bit kept;
    int lost;
    int resets;
    find_line_case(entry);
    set_traffic(0, 0, 100, 100);
    feed_hold = 1;
    configure(entry);
    @(negedge core_clk);
    core_reset_idle();
    lost = 0;
    resets = 0;
    for (int spacing = 20; spacing <= 60; spacing += 2) begin
      for (int leading = 1; leading <= 2; leading++) begin
        for (int frame = 0; frame < leading; frame++) queue_line_frame(entry, 0, 0, 0);
        wait_drained("the leading frames");
        repeat (400) @(negedge core_clk);
        read_expect(8'h05, 16'(leading), "ENC_FRAMES before frame B");
        read_expect(8'h04, 16'h0000, "STATUS before frame B");

        first = source_queue.size();
        queue_line_frame(entry, 0, 1, 0);
        while (source_position <= first) @(negedge core_clk);
        b_start = enc_line_starts[$];
        while (cycle < b_start + spacing - 1) @(negedge core_clk);
        first = source_queue.size();
        queue_line_frame(entry, 0, 0, 0);
        while (source_position <= first) @(negedge core_clk);
        c_start = enc_line_starts[$];
        if (c_start != b_start + spacing) report_error($sformatf("frame C started %0d cycles after frame B, not %0d", c_start - b_start, spacing));
        repeat (SNAPSHOT_ADVANCES) @(negedge core_clk);
        core_reset_idle();
        repeat (300) @(negedge core_clk);
        read_status(16'(leading + 2), 16'h0002, 16'd0, $sformatf("after a core reset that follows frame C, %0d cycles behind frame B, with ENC_FRAMES at %0d before B", spacing, leading), kept);
        resets++;
        if (!kept) lost++;
      end
    end

    // The decoder's snapshot follows the encoder's by a few cycles, while the encoder's post waits for its
    // acknowledgement. The decoder's first segment leaving shows that its parser has taken the word with
    // sof, and E0 comes 1 to 17 cycles after that. The decoder is fed the first frame's line alone.
    feed_line_limit = 1;
    for (int delay = 0; delay <= 16; delay += 4) begin
      decoded_first = expected_segments.size();
      queue_line_frame(entry, 0, 0, 1);
      while (expected_word_position < expected_words.size() || memory_lines_visible < memory_plan_lines) @(negedge core_clk);
      repeat (400) @(negedge core_clk);
      read_expect(8'h05, 16'd1, "ENC_FRAMES before the decoder's frame");
      read_expect(8'h06, 16'd0, "DEC_FRAMES before the decoder's frame");
      first = source_queue.size();
      queue_line_frame(entry, 0, 0, 0);
      while (source_position <= first) @(negedge core_clk);
      c_start = enc_line_starts[$];
      repeat (SNAPSHOT_ADVANCES) @(negedge core_clk);
      feed_hold = 0;
      while (!accept_cycle.exists(memory_line_start[0])) @(negedge core_clk);
      if (accept_cycle[memory_line_start[0]] - c_start > SNAPSHOT_ADVANCES + 4) begin
        report_error($sformatf("the decoder took its first word %0d cycles after the encoder's start of frame", accept_cycle[memory_line_start[0]] - c_start));
      end
      wait_decoded(decoded_first);
      repeat (delay) @(negedge core_clk);
      feed_hold = 1;
      core_reset_idle();
      repeat (300) @(negedge core_clk);
      read_status(16'd2, 16'h0000, 16'd1, $sformatf("after a core reset with E0 at edge %0d after the decoder's first segment", delay + 1), kept);
      resets++;
      if (!kept) lost++;
    end
    $display("%0d of %0d core resets lost a snapshot", lost, resets);
    feed_hold = 0;
    feed_line_limit = 1 << 30;
    settle_idle();
  endtask

  // After a ring reset the status registers read 0 until the next start of frame, and a core reset alone
  // must not bring back the snapshot that the ring reset cleared. One to four frames, each posted alone,
  // come before the ring reset, so that the last post leaves the toggle either way. A dropped segment ahead
  // of them makes the first snapshot report enc_no_sof.
  task automatic test_status_ring_reset();
    tulip_case entry;
    source_item_t item;
    bit kept;
    find_line_case(entry);
    set_traffic(0, 0, 100, 100);
    feed_hold = 1;
    configure(entry);
    @(negedge core_clk);
    core_reset_idle();
    for (int frames = 1; frames <= 4; frames++) begin
      item.segment = entry.pixels[0];
      item.segment.sof = 1'b0;
      item.line_start = 0;
      source_queue.push_back(item);
      for (int frame = 0; frame < frames; frame++) begin
        queue_line_frame(entry, 0, 0, 0);
        wait_drained("a frame before the ring reset");
        repeat (100) @(negedge core_clk);
      end
      repeat (300) @(negedge core_clk);
      read_status(16'(frames), frames == 1 ? 16'h0004 : 16'h0000, 16'd0, $sformatf("after %0d frames since a core reset", frames), kept);

      drop_ring_reset(0);
      release_ring_reset('{});
      read_status(16'd0, 16'h0000, 16'd0, $sformatf("after a ring reset, with ENC_FRAMES at %0d before it", frames), kept);
      @(negedge core_clk);
      core_reset_idle();
      repeat (300) @(negedge core_clk);
      read_status(16'd0, 16'h0000, 16'd0, $sformatf("after a ring reset and a core reset, with ENC_FRAMES at %0d before them", frames), kept);

      // the core reset loaded the ring's reset values
      configure(entry);
    end

    // The core keeps the configuration that it holds through a ring reset, after one ARM write since the
    // last ring reset and after two. The frames after each ring reset, coded and decoded at 16 segments
    // while the ring's armed configurations are back at 256, show it.
    feed_hold = 0;
    drop_ring_reset(0);
    release_ring_reset('{});
    for (int writes = 1; writes <= 2; writes++) begin
      ring.stage(entry.ratio, entry.nseg, entry.carry_cap);
      repeat (writes) ring.arm(2'b11);
      settle_ring();
      drop_ring_reset(0);
      release_ring_reset('{});
      read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
      queue_line_frame(entry, 0, 0, 1);
      wait_drained($sformatf("the frame after a ring reset that follows %0d ARM writes", writes));
    end
    settle_idle();
  endtask

  // case word of a frame's line and index, or -1
  function automatic int frame_word_at(input tulip_case entry, input int frame, input int line, input int index);
    int target;
    target = frame * entry.lines + line;
    if (index < 0) begin
      for (int word = entry.frame_word[frame + 1] - 1; word >= entry.frame_word[frame]; word--) begin
        if (entry.word_line[word] == target) return word;
      end
      return -1;
    end
    for (int word = entry.frame_word[frame]; word < entry.frame_word[frame + 1]; word++) begin
      if (entry.word_line[word] == target && entry.word_index[word] == index) return word;
    end
    return -1;
  endfunction

  task automatic mark_word(input tulip_case entry, input int frame, input int memory_base, input int line, input int index, input bit sof, input bit eol);
    int word;
    word = frame_word_at(entry, frame, line, index);
    if (word < 0 || frame_word_at(entry, frame, line, -1) == frame_word_at(entry, frame, line, 0)) begin
      fail_now($sformatf("case %s has no word %0d in line %0d of frame %0d, or that line has one word", entry.name, index, line, frame));
    end
    feed_marks[memory_base + word - entry.frame_word[frame]] = {sof, eol};
  endtask

  // a frame for the decoder alone whose first section is coded with a stride too long for its budget
  task automatic queue_overlong_frame(input tulip_case entry);
    expected_segment_t expected;
    word_t word;
    int stride;
    stride = (nominal_bits(entry.ratio) - 7) / 8 + 1;
    if (entry.nseg * 2 != 128) fail_now("the overlong frame needs a case of 64 segments a line");
    for (int line = 0; line < entry.lines; line++) begin
      word = '0;
      word.sof = line == 0;
      if (line == 0) begin
        word.data[6:0] = {5'(stride), 2'd2};
        feed_raw.push_back(word);
        feed_raw_line.push_back(memory_plan_lines);
        word = '0;
      end
      word.eol = 1'b1;
      feed_raw.push_back(word);
      feed_raw_line.push_back(memory_plan_lines);
      for (int segment = 0; segment < entry.nseg; segment++) begin
        expected.segment = '0;
        expected.segment.sof = line == 0 && segment == 0;
        expected.segment.eol = segment == entry.nseg - 1;
        expected.case_id = entry.id;
        expected.line = line;
        expected.index = segment;
        expected.case_word = -1;
        expected.section_word = -1;
        expected.check_data = 0;
        expected_segments.push_back(expected);
      end
    end
  endtask

  // wrong markers at both inputs, the STATUS flags they raise and a configuration write in the middle of a frame
  task automatic test_markers();
    tulip_case entry;
    tulip_case next;
    source_item_t item;
    word_t word;
    logic [15:0] status [0:7];
    int frame;
    int source_base;
    int memory_base;
    int frame_start;
    int last;
    int decoder_frames;
    load_case("ratio3", entry);
    load_case("ratio4", next);
    configure(entry);
    set_traffic(0, 0, 100, 100);
    status = '{16'h0024, 16'h0000, 16'h0009, 16'h0012, 16'h0012, 16'h0040, 16'h0000, 16'h0000};

    // a line without sof at both inputs, taken and dropped
    for (int segment = entry.frame_segment[1]; segment < entry.frame_segment[1] + entry.nseg; segment++) begin
      item.segment = entry.pixels[segment];
      item.segment.sof = 1'b0;
      item.line_start = 0;
      source_queue.push_back(item);
    end
    for (int index = entry.frame_word[1]; entry.word_line[index] == entry.lines; index++) begin
      word = entry.words[index];
      word.sof = 1'b0;
      feed_raw.push_back(word);
      feed_raw_line.push_back(0);
    end

    last = entry.lines - 1;
    decoder_frames = 0;
    for (int step = 0; step < 8; step++) begin
      frame = step % 2;
      source_base = source_queue.size();
      memory_base = memory_plan;
      if (step == 5) begin
        queue_overlong_frame(entry);
        decoder_frames++;
      end
      frame_start = expected_segments.size();
      if (step == 7) queue_frame(next, 0);
      else queue_frame(entry, frame);
      decoder_frames++;
      case (step)
        1: begin
          source_queue[source_base + entry.nseg + 5].segment.sof = 1'b1;
          mark_word(entry, frame, memory_base, 1, 1, 1'b1, entry.words[frame_word_at(entry, frame, 1, 1)].eol);
        end
        2: begin
          source_queue[source_base + last * entry.nseg + 3].segment.eol = 1'b1;
          mark_word(entry, frame, memory_base, last, 0, 1'b0, 1'b1);
        end
        3: begin
          source_queue[source_base + (last + 1) * entry.nseg - 1].segment.eol = 1'b0;
          mark_word(entry, frame, memory_base, last, -1, 1'b0, 1'b0);
        end
        default: ;
      endcase

      // both halves have taken the start of frame once its first segment leaves the decoder
      wait_decoded(frame_start);
      if (step == 6) begin
        reconfigure(entry, next);
      end
      settle_ring();
      read_expect(8'h04, status[step], $sformatf("STATUS after start of frame %0d", step));
      read_expect(8'h05, 16'(step + 1), $sformatf("ENC_FRAMES after start of frame %0d", step));
      read_expect(8'h06, 16'(decoder_frames), $sformatf("DEC_FRAMES after start of frame %0d", step));
    end
    wait_drained("markers");
    settle_idle();

    // coded sections longer than their budgets, up to stride 31
    test_stride31();
  endtask

  // decoder output kept for the budget read back from escape sections
  bit keep_decoded = 0;
  segment_t kept_decoded[$];

  always @(posedge core_clk) begin
    if (keep_decoded && dec_pix_valid === 1'b1 && dec_pix_ready) kept_decoded.push_back({dec_pix_sof, dec_pix_eol, dec_pix_data});
  end

  // Each sample of an escape section is rebuilt with a one below its last kept bit, which gives the number
  // of bits that it kept and so the budget that the decoder parsed it at. -1 if no budget of 32 bits or more
  // fits.
  function automatic int escape_budget(input logic [239:0] data);
    int kept [24];
    int planes;
    int longer;
    for (int j = 0; j < 24; j++) begin
      logic [9:0] sample;
      sample = data[30 * (j / 3) + 10 * (2 - j % 3) +: 10];
      kept[j] = -1;
      for (int b = 9; b >= 0; b--) begin
        if (sample[b]) kept[j] = 9 - b;
      end
      if (kept[j] < 0) return -1;
    end
    planes = kept[23];
    longer = 0;
    while (longer < 23 && kept[longer] == planes + 1) longer++;
    for (int j = longer; j < 24; j++) begin
      if (kept[j] != planes) return -1;
    end
    if (2 + 24 * planes + longer < 32) return -1;
    return 2 + 24 * planes + longer;
  endfunction

  // Frames of two lines for the decoder alone, each but the last two with a coded section longer than its
  // budget on the first line: stride 31, the longest, and 24 to 30 at segment 5; stride 31 at segments 1,
  // 4, 5, 6, 7 and 15 under carry on the second line; lane 7 out to the last bit of the section; and a
  // section that starts at bit 126 of a word. The second line of every frame is parsed at the budgets that
  // the first line's spends give, and STATUS is read at each start of frame after the first. A frame that
  // comes out wrong ends the test, because the parser may then have lost the line ends and the starts of
  // frame after it.
  task automatic test_stride31();
    tulip_case entry;
    expected_segment_t expected;
    logic [15:0] status;
    bit section_error;
    logic [15:0] frames_before;
    int base;
    int first;
    int last;
    int wrong;
    int first_wrong;
    int budget;
    string diagnosis;
    string mode_names [4];
    mode_names = '{"zero", "flat", "coded", "escape"};
    load_stream("stride31", entry);
    configure(entry);
    set_traffic(0, 0, 100, 100);
    ring.read(8'h06, frames_before);
    base = expected_segments.size();
    kept_decoded.delete();
    keep_decoded = 1;
    for (int frame = 0; frame < entry.frames; frame++) begin
      for (int word = entry.frame_word[frame]; word < entry.frame_word[frame + 1]; word++) begin
        feed_raw.push_back(entry.words[word]);
        feed_raw_line.push_back(0);
      end
      first = entry.frame_segment[frame];
      last = entry.frame_segment[frame + 1] - 1;
      section_error = 0;
      for (int segment = first; segment <= last; segment++) begin
        expected.segment = entry.decoded[segment];
        expected.case_id = entry.id;
        expected.line = segment / entry.nseg;
        expected.index = segment % entry.nseg;
        expected.case_word = entry.sections[segment];
        expected.section_word = -1;
        expected.check_data = 1;
        expected_segments.push_back(expected);
        if (stream_budgets[segment][16]) section_error = 1;
      end
      wait_decoded(base + first);
      settle_ring();
      if (frame > 0) read_expect(8'h04, status, $sformatf("STATUS after the start of stream frame %0d", frame));
      read_expect(8'h06, frames_before + 16'(frame + 1), $sformatf("DEC_FRAMES after the start of stream frame %0d", frame));
      status = section_error ? 16'h0040 : 16'h0000;
      wait_decoded(base + last);

      // The first section that came out wrong started where the model put it, so an escape section there
      // shows the budget that it was parsed at.
      wrong = 0;
      for (int segment = last; segment >= first; segment--) begin
        if (kept_decoded[segment] !== entry.decoded[segment]) begin
          wrong++;
          first_wrong = segment;
        end
      end
      if (wrong > 0) begin
        if (stream_budgets[first_wrong][13:12] == 2'd3) begin
          budget = escape_budget(kept_decoded[first_wrong].data);
          diagnosis = $sformatf(", an escape section of %0d bits parsed at %s", stream_budgets[first_wrong][8:0], budget < 0 ? "no budget" : $sformatf("a budget of %0d bits", budget));
        end else begin
          diagnosis = $sformatf(", a %s section", mode_names[stream_budgets[first_wrong][13:12]]);
        end
        $display("stream %s frame %0d: %0d segments came out wrong, the first at line %0d segment %0d%s",
                 entry.name, frame, wrong, first_wrong / entry.nseg % entry.lines, first_wrong % entry.nseg, diagnosis);
        fail_now($sformatf("stream %s: frame %0d came out wrong", entry.name, frame));
      end
    end
    wait_drained("stride31");
    settle_idle();
    keep_decoded = 0;
  endtask

  initial begin
    string plusarg_cases;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", plusarg_cases)) case_directory = plusarg_cases;
    source_random = 32'h9E3779B9 ^ (seed * 32'd2654435761);
    cmp_random = 32'h7F4A7C15 ^ (seed * 32'd40503);
    feed_random = 32'h1234567 ^ (seed * 32'd69069);
    pix_random = 32'hB5297A4D ^ (seed * 32'd1103515245);
    $display("test %s, seed %0d, core period %.4f ns", test_name, seed, core_period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "ratios": test_ratios();
      "starved": test_starved();
      "short": begin
        test_short();
        test_odd_stall();
      end
      "odd_stall": test_odd_stall();
      "directed": test_directed();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "markers": test_markers();
      "split_config": test_split_config();
      "reset_edges": begin
        test_reset_edges();
        test_status_core_reset();
        test_status_ring_reset();
      end
      "stride31": test_stride31();
      "status_core_reset": test_status_core_reset();
      "status_ring_reset": test_status_ring_reset();
      default: report_error($sformatf("no test named '%s'", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #400000;
    fail_now("the watchdog ended the run after 400 us");
  end

endmodule
