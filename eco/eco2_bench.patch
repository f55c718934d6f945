--- a/tb/tulip_fbc_tb.sv
+++ b/tb/tulip_fbc_tb.sv
@@ -7,7 +7,7 @@
   localparam int PRINT_LIMIT = 10;
 
   // stage advances from the input taking a start of frame to the encoder's status snapshot
-  localparam int SNAPSHOT_ADVANCES = 0;
+  localparam int SNAPSHOT_ADVANCES = 8;
 
   // clocks and resets
   real core_period_ns = 1.0667;
@@ -153,6 +153,7 @@
   logic [129:0] word_file [0:FILE_ENTRIES-1];
   logic [241:0] decoded_file [0:FILE_ENTRIES-1];
   logic [31:0] section_file [0:FILE_ENTRIES-1];
+  logic [31:0] escape_file [0:FILE_ENTRIES-1];
 
   task automatic need_file(input string path);
     int descriptor;
@@ -168,6 +169,7 @@
     string problem;
     int segments;
     int words;
+    int lines;
     foreach (case_list[i]) begin
       if (case_list[i].name == name) begin
         loaded = case_list[i];
@@ -180,6 +182,7 @@
     need_file({prefix, "_words.hex"});
     need_file({prefix, "_decoded.hex"});
     need_file({prefix, "_sections.hex"});
+    need_file({prefix, "_escapes.hex"});
     $readmemh({prefix, "_config.hex"}, config_file);
     entry = new(name);
     entry.ratio = config_file[0];
@@ -214,6 +217,12 @@
       entry.sections.push_back(int'(section_file[i]));
     end
     for (int i = 0; i < words; i++) entry.words.push_back(word_file[i]);
+    lines = entry.frames * entry.lines;
+    escape_file[lines - 1] = '1;
+    escape_file[lines] = '1;
+    $readmemh({prefix, "_escapes.hex"}, escape_file);
+    if (escape_file[lines - 1] === '1 || escape_file[lines] !== '1) fail_now($sformatf("%s_escapes.hex does not hold %0d lines", prefix, lines));
+    for (int i = 0; i < lines; i++) entry.escape_reads.push_back(escape_file[i][16:0]);
     problem = entry.index_frames();
     if (problem != "") fail_now($sformatf("case %s: %s", name, problem));
     entry.id = case_list.size();
@@ -427,12 +436,20 @@
   int memory_open_words = 0;
   bit memory_open_sof = 0;
   int memory_lines_visible = 0;
+  bit words_unchecked = 0;
+  longint last_word_cycle = 0;
+
+  // back-pressure held by a test, which lets through only the words it allows
+  bit cmp_stopped = 0;
+  int cmp_allowed = 0;
 
   task automatic take_word(input word_t actual);
     expected_word_t expected;
     int slot;
     slot = 0;
-    if (expected_word_position >= expected_words.size()) begin
+    last_word_cycle = cycle;
+    if (words_unchecked) begin
+    end else if (expected_word_position >= expected_words.size()) begin
       report_error($sformatf("enc_cmp gave a word that no case expects: sof %b eol %b data %032h", actual.sof, actual.eol, actual.data));
     end else begin
       expected = expected_words[expected_word_position];
@@ -474,6 +491,7 @@
     if (enc_cmp_valid === 1'b1 && enc_cmp_ready) begin
       if (!core_sync_second) report_error("enc_cmp transfer at an edge at which the core is held in reset");
       transfer_count++;
+      if (cmp_stopped && cmp_allowed > 0) cmp_allowed--;
       take_word({enc_cmp_sof, enc_cmp_eol, enc_cmp_data});
     end
     cmp_holding = enc_cmp_valid === 1'b1 && !enc_cmp_ready;
@@ -486,6 +504,7 @@
     end else begin
       enc_cmp_ready <= (chance(cmp_random, 100 - cmp_ready_percent) || !core_judging) ? 1'b0 : 1'b1;
     end
+    if (cmp_stopped) enc_cmp_ready <= cmp_allowed > 0;
     memory_lines_visible <= memory_line_start.size();
   end
 
@@ -713,15 +732,31 @@
   int memory_plan = 0;
   int memory_plan_lines = 0;
 
-  task automatic queue_encoder_frame(input tulip_case entry, input int frame);
+  // expected ESCAPES and STATUS bit 15 of each frame given to the encoder since the last core reset
+  logic [16:0] escape_frames[$];
+
+  // the case word after the first lines of a frame, or after the whole frame for 0 lines
+  function automatic int frame_end_word(input tulip_case entry, input int frame, input int lines);
+    int word;
+    if (lines == 0) return entry.frame_word[frame + 1];
+    word = entry.frame_word[frame];
+    while (word < entry.frame_word[frame + 1] && entry.word_line[word] < frame * entry.lines + lines) word++;
+    return word;
+  endfunction
+
+  // a frame, or its first lines when lines is above 0, so that the next frame's sof cuts it short
+  task automatic queue_encoder_frame(input tulip_case entry, input int frame, input int lines = 0);
     source_item_t item;
     expected_word_t expected;
-    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame + 1]; segment++) begin
+    int kept;
+    kept = lines > 0 ? lines : entry.lines;
+    escape_frames.push_back(entry.escape_reads[frame * entry.lines + kept - 1]);
+    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame] + kept * entry.nseg; segment++) begin
       item.segment = entry.pixels[segment];
       item.line_start = segment % entry.nseg == 0;
       source_queue.push_back(item);
     end
-    for (int word = entry.frame_word[frame]; word < entry.frame_word[frame + 1]; word++) begin
+    for (int word = entry.frame_word[frame]; word < frame_end_word(entry, frame, lines); word++) begin
       expected.word = entry.words[word];
       expected.case_id = entry.id;
       expected.line = entry.word_line[word];
@@ -732,9 +767,11 @@
   endtask
 
   // memory_base is the memory's index of the frame's first word
-  task automatic queue_decoder_frame(input tulip_case entry, input int frame, input int memory_base);
+  task automatic queue_decoder_frame(input tulip_case entry, input int frame, input int memory_base, input int lines = 0);
     expected_segment_t expected;
-    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame + 1]; segment++) begin
+    int kept;
+    kept = lines > 0 ? lines : entry.lines;
+    for (int segment = entry.frame_segment[frame]; segment < entry.frame_segment[frame] + kept * entry.nseg; segment++) begin
       expected.segment = entry.decoded[segment];
       expected.case_id = entry.id;
       expected.line = segment / entry.nseg;
@@ -746,11 +783,11 @@
     end
   endtask
 
-  task automatic queue_frame(input tulip_case entry, input int frame);
-    queue_encoder_frame(entry, frame);
-    queue_decoder_frame(entry, frame, memory_plan);
-    memory_plan += entry.frame_word[frame + 1] - entry.frame_word[frame];
-    memory_plan_lines += entry.lines;
+  task automatic queue_frame(input tulip_case entry, input int frame, input int lines = 0);
+    queue_encoder_frame(entry, frame, lines);
+    queue_decoder_frame(entry, frame, memory_plan, lines);
+    memory_plan += frame_end_word(entry, frame, lines) - entry.frame_word[frame];
+    memory_plan_lines += lines > 0 ? lines : entry.lines;
   endtask
 
   task automatic queue_case(input tulip_case entry);
@@ -830,6 +867,7 @@
     feed_raw_position = feed_raw.size();
     accept_cycle.delete();
     latency_has_predecessor = 0;
+    escape_frames.delete();
   endtask
 
   // configuration
@@ -886,6 +924,57 @@
     if (value !== expected) report_error($sformatf("%s reads %04h, expected %04h", what, value, expected));
   endtask
 
+  // Once the first segments of the first frames queued since the last core reset have passed E8, the last
+  // snapshot holds the frame before the last of them, or the reset value after the first one.
+  function automatic logic [16:0] escapes_after(input int frames);
+    return frames > 1 ? escape_frames[frames - 2] : 17'd0;
+  endfunction
+
+  task automatic check_escape_read(input logic [16:0] expected, input string what);
+    logic [15:0] status;
+    read_expect(8'h07, expected[15:0], {"ESCAPES ", what});
+    ring.read(8'h04, status);
+    if (status[15] !== expected[16]) report_error($sformatf("STATUS bit 15 %s is %b, expected %b", what, status[15], expected[16]));
+  endtask
+
+  task automatic check_escapes(input string what);
+    check_escape_read(escapes_after(escape_frames.size()), what);
+  endtask
+
+  // the encoder's part of the snapshot, with ENC_FRAMES
+  task automatic check_snapshot(input int frames, input logic [16:0] escapes, input string what);
+    read_expect(8'h05, 16'(frames), {"ENC_FRAMES ", what});
+    check_escape_read(escapes, what);
+  endtask
+
+  // The input takes a segment at every advance of the pipeline while it is offered one, so the segments
+  // taken after a frame's first count its advances from E1, and the eighth takes it out of E8.
+  // Back-pressure is held until the encoder stops, and single words are then let through until the input
+  // has taken the segment at position first of the source queue and at least beyond more. A word can let
+  // the pipeline advance more than once, so the advances are counted.
+  task automatic hold_first_segment(input int first, input int beyond, output int taken_after, input string what);
+    int refused;
+    longint start;
+    cmp_allowed = 0;
+    cmp_stopped = 1;
+    refused = 0;
+    start = cycle;
+    while (source_position <= first + beyond) begin
+      @(negedge core_clk);
+      refused = enc_pix_valid && enc_pix_ready === 1'b0 ? refused + 1 : 0;
+      if (refused >= 20 && cmp_allowed == 0) begin
+        cmp_allowed = 1;
+        refused = 0;
+      end
+      if (cycle - start > 50000) fail_now($sformatf("%s: the input stopped at segment %0d, before %0d", what, source_position, first + beyond + 1));
+    end
+    cmp_allowed = 0;
+    repeat (100) @(negedge core_clk);
+    taken_after = source_position - first - 1;
+    $display("%s: the encoder stopped %0d segments after the first of its frame, at cycle %0d", what, taken_after, cycle);
+    if (enc_pix_ready !== 1'b0) report_error($sformatf("%s: the encoder did not stop", what));
+  endtask
+
   task automatic set_traffic(input int source_gap, input int feed_gap, input int cmp_ready, input int pix_ready);
     source_gap_percent = source_gap;
     feed_gap_percent = feed_gap;
@@ -1037,8 +1126,110 @@
       $display("%s: mean line cycles %.2f in and %.2f out, %0d allowed", names[i], enc_mean, dec_mean, allowed);
       if (enc_line_starts.size() > 2 && round_cycles(enc_mean) > allowed) report_error($sformatf("%s: the encoder takes %.2f cycles a line", names[i], enc_mean));
       if (dec_line_starts.size() > 2 && round_cycles(dec_mean) > allowed) report_error($sformatf("%s: the decoder takes %.2f cycles a line", names[i], dec_mean));
+      check_escapes($sformatf("after %s", names[i]));
     end
     $display("directed cases: latency %0d to %0d", latency_min, latency_max);
+
+    // a frame cut short after two of its lines by the next frame's sof
+    load_case("frames3", entry);
+    configure(entry);
+    queue_frame(entry, 0);
+    queue_frame(entry, 2, 2);
+    queue_frame(entry, 1);
+    wait_drained("frames3 with a frame cut short");
+    settle_idle();
+    check_escapes("after a frame cut short by sof");
+    queue_frame(entry, 0);
+    wait_drained("frames3 after the frame cut short");
+    settle_idle();
+    check_escapes("after the frame that follows a frame cut short");
+  endtask
+
+  // The encoder's part of the snapshot waits while back-pressure holds the first segment of a frame before
+  // E8, and is taken once the stall ends. The first segments of six frames in a row are held, each a
+  // little later than the one before, and a frame whose first segment has passed E8 is counted. Some stall
+  // must hold it in E8 and some beyond, so that both sides of that stage are seen.
+  task automatic test_escape_stall();
+    tulip_case entry;
+    int frames;
+    int first;
+    int advances;
+    int started;
+    int in_last_stage;
+    int beyond_last_stage;
+    load_case("ratio3", entry);
+    configure(entry);
+    set_traffic(0, 0, 100, 100);
+    measure_latency = 0;
+    frames = escape_frames.size();
+    in_last_stage = 0;
+    beyond_last_stage = 0;
+    queue_frame(entry, 0);
+    for (int hold = 0; hold < 6; hold++) begin
+      first = source_queue.size();
+      queue_frame(entry, (hold + 1) % 2);
+      hold_first_segment(first, hold + 3, advances, "stall");
+      if (advances == 7) in_last_stage++;
+      if (advances >= 8) beyond_last_stage++;
+      started = frames + hold + 1 + (advances >= 8 ? 1 : 0);
+      settle_ring();
+      check_snapshot(started, escapes_after(started), $sformatf("with the first segment of a frame held after %0d advances", advances));
+      repeat (5000) @(negedge core_clk);
+      check_snapshot(started, escapes_after(started), $sformatf("after 5,000 more cycles held after %0d advances", advances));
+    end
+
+    cmp_stopped = 0;
+    wait_drained("the frames after the stalls");
+    settle_idle();
+    check_snapshot(frames + 7, escapes_after(frames + 7), "after the stalls");
+    if (in_last_stage == 0 || beyond_last_stage == 0) begin
+      report_error($sformatf("the stalls held a first segment in E8 %0d times and beyond it %0d times", in_last_stage, beyond_last_stage));
+    end
+  endtask
+
+  // One frame of more than 65,535 escaped segments, the overflow case's lines over and over. Its words are
+  // not checked, and the decoder is not fed.
+  task automatic test_escape_overflow();
+    tulip_case entry;
+    logic [31:0] repeat_file [0:1];
+    source_item_t item;
+    int lines;
+    longint start;
+    load_case("overflow", entry);
+    need_file({case_directory, "/overflow_repeat.hex"});
+    $readmemh({case_directory, "/overflow_repeat.hex"}, repeat_file);
+    lines = repeat_file[0];
+    configure(entry);
+    feed_hold = 1;
+    words_unchecked = 1;
+    for (int line = 0; line < lines; line++) begin
+      for (int segment = 0; segment < entry.nseg; segment++) begin
+        item.segment = entry.pixels[(line % entry.lines) * entry.nseg + segment];
+        item.segment.sof = line == 0 && segment == 0;
+        item.line_start = segment == 0;
+        source_queue.push_back(item);
+      end
+    end
+    escape_frames.push_back(repeat_file[1][16:0]);
+    $display("overflow: one frame of %0d lines, ESCAPES %04h and STATUS bit 15 %b expected", lines, repeat_file[1][15:0], repeat_file[1][16]);
+    start = cycle;
+    while (source_position < source_queue.size() || cycle - last_word_cycle < 200) begin
+      @(negedge core_clk);
+      if (cycle - start > 100000) fail_now($sformatf("overflow: the encoder stopped at segment %0d of %0d", source_position, source_queue.size()));
+    end
+    words_unchecked = 0;
+
+    // the next frame posts the count, and the one after it clears the flag
+    for (int pass = 0; pass < 2; pass++) begin
+      queue_encoder_frame(entry, 0);
+      start = cycle;
+      while (expected_word_position < expected_words.size()) begin
+        @(negedge core_clk);
+        if (cycle - start > 20000) fail_now($sformatf("overflow: the encoder stopped at word %0d of %0d", expected_word_position, expected_words.size()));
+      end
+      settle_ring();
+      check_escapes(pass == 0 ? "after a frame of more than 65,535 escaped segments" : "after the frame that follows the overflow");
+    end
   endtask
 
   // The reset falls between two edges while all four core ports carry traffic. Every output that is high
@@ -1096,7 +1287,11 @@
     tulip_case first;
     tulip_case second;
     int pass_lines;
+    int pass_start;
     int resume;
+    int first_held;
+    int advances;
+    logic [16:0] kept;
     load_case("ratio3", first);
     load_case("ratio4", second);
     set_traffic(0, 0, 80, 80);
@@ -1106,15 +1301,19 @@
     // a complete pass that the memory keeps
     queue_case(first);
     wait_drained("first pass");
+    check_escapes("after the first pass");
     pass_lines = memory_line_start.size();
     ring.stage(second.ratio, second.nseg, second.carry_cap);
 
     // core reset in the middle of a pass, with the ring clock stopped so the configuration cannot arrive
     resume = expected_segments.size() + first.nseg + 20;
+    pass_start = source_queue.size();
     queue_case(first);
     wait_decoded(resume);
     $display("core reset after %0d ARM writes", ring.arm_writes);
     drop_core_reset(0);
+    expect_inside_frame(pass_start, first.frame_segment[1], "the first core reset");
+    check_snapshot(3, escapes_after(3), "in the first core reset");
     abort_streams(pass_lines, 0);
     for (int frame = 0; frame < first.frames; frame++) queue_decoder_frame(first, frame, first.frame_word[frame]);
     queue_case(first);
@@ -1134,7 +1333,9 @@
     settle_ring();
     read_expect(8'h05, 16'd1, "ENC_FRAMES at the first frame after a core reset");
     read_expect(8'h06, 16'd1, "DEC_FRAMES at the first frame after a core reset");
+    read_expect(8'h07, 16'd0, "ESCAPES at the first frame after a core reset");
     wait_drained("the pass after the first core reset");
+    check_escapes("after the pass that follows the first core reset");
     read_expect(8'h01, 16'(second.ratio), "RATIO after a core reset");
     read_expect(8'h02, 16'(second.nseg), "SEGMENTS after a core reset");
 
@@ -1159,8 +1360,60 @@
     release_core_reset(0);
     wait_ready("the second core reset");
     wait_drained("the pass after the second core reset");
+    check_escapes("after the pass that follows the second core reset");
     read_expect(8'h01, 16'(first.ratio), "RATIO after a core reset");
     settle_idle();
+
+    // The ring-side registers keep the last snapshot through a core reset in the middle of a frame and
+    // after its release, until the first snapshot after it, which describes no frame.
+    pass_lines = memory_line_start.size();
+    resume = expected_segments.size() + second.nseg + 20;
+    pass_start = source_queue.size();
+    queue_case(second);
+    wait_decoded(resume);
+    drop_core_reset(0);
+    expect_inside_frame(pass_start, second.frame_segment[1], "the third core reset");
+    kept = escapes_after(3);
+    check_snapshot(3, kept, "in the third core reset");
+    abort_streams(pass_lines, pass_lines);
+    release_core_idle();
+    check_snapshot(3, kept, "after a core reset, before any frame");
+    queue_frame(second, 0);
+    wait_drained("the frame after the third core reset");
+    settle_idle();
+    check_snapshot(1, 17'd0, "after the first frame since a core reset");
+
+    // A core reset while back-pressure holds the first segment of a frame before E8 loses the snapshot
+    // of the frame before it, and the registers keep the one before that.
+    pass_lines = memory_line_start.size();
+    queue_frame(second, 1);
+    first_held = source_queue.size();
+    queue_frame(second, 0);
+    hold_first_segment(first_held, 2, advances, "core reset in a stall");
+    if (advances > 7) report_error($sformatf("the first segment of the frame passed E8 after %0d advances, before the core reset", advances));
+    settle_ring();
+    kept = escapes_after(2);
+    check_snapshot(2, kept, "while the first segment of a frame is held before E8");
+    #(core_period_ns * 0.3);
+    core_rst_n = 1'b0;
+    repeat (3) @(posedge core_clk);
+    cmp_stopped = 0;
+    check_snapshot(2, kept, "in a core reset with the first segment of a frame held before E8");
+    abort_streams(pass_lines, pass_lines);
+    release_core_idle();
+    check_snapshot(2, kept, "after a core reset that lost the first segment of a frame");
+    configure(first);
+    queue_case(first);
+    wait_drained("the pass after the fourth core reset");
+    settle_idle();
+    check_snapshot(2, escapes_after(2), "after the pass that follows a core reset in a stall");
+  endtask
+
+  // the input took the frame's first segment 16 or more segments ago, and not the next frame's
+  task automatic expect_inside_frame(input int first, input int length, input string what);
+    if (source_position < first + 16 || source_position > first + length) begin
+      report_error($sformatf("%s fell at segment %0d, not inside the frame of segments %0d to %0d", what, source_position, first, first + length - 1));
+    end
   endtask
 
   task automatic check_ring_protocol();
@@ -1237,12 +1490,14 @@
     read_expect(8'h04, 16'd0, "STATUS after a ring reset");
     read_expect(8'h05, 16'd0, "ENC_FRAMES after a ring reset");
     read_expect(8'h06, 16'd0, "DEC_FRAMES after a ring reset");
+    read_expect(8'h07, 16'd0, "ESCAPES after a ring reset");
     read_expect(8'h01, 16'd0, "RATIO after a ring reset");
     read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
     read_expect(8'h03, 16'd128, "CARRY_CAP after a ring reset");
     settle_ring();
     queue_frame(entry, 0);
     wait_drained("the frame after a ring reset");
+    check_escapes("after the frame that follows a ring reset");
   endtask
 
   task automatic find_default_case(output tulip_case found);
@@ -1264,6 +1519,16 @@
     if (ring.arm_writes % 2 == 0) ring.arm(2'b11);
     ring_reset_midframe(second, 1);
     settle_idle();
+
+    // a ring reset between frames clears the ring's copy only
+    drop_ring_reset(0);
+    release_ring_reset('{});
+    read_expect(8'h07, 16'd0, "ESCAPES after a ring reset between frames");
+    read_expect(8'h04, 16'd0, "STATUS after a ring reset between frames");
+    queue_frame(second, 0);
+    wait_drained("the frame after a ring reset between frames");
+    check_escapes("after a ring reset between frames");
+    settle_idle();
   endtask
 
   // ring_rst_n falls between two ring_clk edges. A run of beats that is still being copied between E0
@@ -1493,6 +1758,7 @@
       source_queue.push_back(item);
     end
     if (eol_missing) source_queue[source_queue.size() - 1].segment.eol = 1'b0;
+    escape_frames.push_back(entry.escape_reads[frame * entry.lines]);
     for (int word = entry.frame_word[frame]; word < end_word; word++) begin
       expected.word = entry.words[word];
       expected.case_id = entry.id;
@@ -1594,6 +1860,7 @@
         core_reset_idle();
         repeat (300) @(negedge core_clk);
         read_status(16'(leading + 2), 16'h0002, 16'd0, $sformatf("after a core reset that follows frame C, %0d cycles behind frame B, with ENC_FRAMES at %0d before B", spacing, leading), kept);
+        read_expect(8'h07, entry.escape_reads[0][15:0], "ESCAPES of frame B after the core reset");
         resets++;
         if (!kept) lost++;
       end
@@ -1626,6 +1893,7 @@
       core_reset_idle();
       repeat (300) @(negedge core_clk);
       read_status(16'd2, 16'h0000, 16'd1, $sformatf("after a core reset with E0 at edge %0d after the decoder's first segment", delay + 1), kept);
+      read_expect(8'h07, entry.escape_reads[0][15:0], "ESCAPES of the decoder's frame after the core reset");
       resets++;
       if (!kept) lost++;
     end
@@ -1665,10 +1933,12 @@
       drop_ring_reset(0);
       release_ring_reset('{});
       read_status(16'd0, 16'h0000, 16'd0, $sformatf("after a ring reset, with ENC_FRAMES at %0d before it", frames), kept);
+      read_expect(8'h07, 16'd0, "ESCAPES after a ring reset");
       @(negedge core_clk);
       core_reset_idle();
       repeat (300) @(negedge core_clk);
       read_status(16'd0, 16'h0000, 16'd0, $sformatf("after a ring reset and a core reset, with ENC_FRAMES at %0d before them", frames), kept);
+      read_expect(8'h07, 16'd0, "ESCAPES after a ring reset and a core reset");
 
       // the core reset loaded the ring's reset values
       configure(entry);
@@ -1824,6 +2094,7 @@
       read_expect(8'h04, status[step], $sformatf("STATUS after start of frame %0d", step));
       read_expect(8'h05, 16'(step + 1), $sformatf("ENC_FRAMES after start of frame %0d", step));
       read_expect(8'h06, 16'(decoder_frames), $sformatf("DEC_FRAMES after start of frame %0d", step));
+      check_escapes($sformatf("after start of frame %0d", step));
     end
     wait_drained("markers");
     settle_idle();
@@ -1967,7 +2238,11 @@
         test_odd_stall();
       end
       "odd_stall": test_odd_stall();
-      "directed": test_directed();
+      "directed": begin
+        test_directed();
+        test_escape_stall();
+        test_escape_overflow();
+      end
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "markers": test_markers();
--- a/tb/tulip_ring_agent.sv
+++ b/tb/tulip_ring_agent.sv
@@ -69,7 +69,6 @@
       ADDRESS_RATIO: return ratio;
       ADDRESS_SEGMENTS: return segments;
       ADDRESS_CARRY_CAP: return carry_cap;
-      ADDRESS_ESCAPES: return 16'd0;
       default: return 16'd0;
     endcase
   endfunction
@@ -167,7 +166,7 @@
             store(execute_address, ring_in_data);
           end else begin
             expected_read = 1;
-            if (execute_address >= ADDRESS_STATUS && execute_address <= ADDRESS_DEC_FRAMES) expected_any_data = 1;
+            if (execute_address >= ADDRESS_STATUS && execute_address <= ADDRESS_ESCAPES) expected_any_data = 1;
             else expected_data = register_value(execute_address);
           end
         end
--- a/tb/tulip_tb_pkg.sv
+++ b/tb/tulip_tb_pkg.sv
@@ -75,6 +75,9 @@
     segment_t decoded[$];
     int sections[$];
 
+    // ESCAPES of a frame that ends after each line, with STATUS bit 15 in bit 16
+    logic [16:0] escape_reads[$];
+
     // line of the case and place in that line of every word
     int word_line[$];
     int word_index[$];
