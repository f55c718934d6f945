--- a/tb/tulip_tb_pkg.sv
+++ b/tb/tulip_tb_pkg.sv
@@ -1,5 +1,9 @@
 package tulip_tb_pkg;
 
+  // the metal revision's reset value of CARRY_CAP and its REVISION register
+  localparam int CARRY_CAP_RESET = 32;
+  localparam logic [15:0] REVISION = 16'h0001;
+
   typedef struct packed {
     logic sof;
     logic eol;
--- a/tb/tulip_ring_agent.sv
+++ b/tb/tulip_ring_agent.sv
@@ -6,6 +6,7 @@
   input  logic        ring_out_valid,
   input  logic [15:0] ring_out_data
 );
+  import tulip_tb_pkg::*;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_RATIO = 8'h01;
@@ -15,6 +16,7 @@
   localparam logic [7:0] ADDRESS_DEC_FRAMES = 8'h06;
   localparam logic [7:0] ADDRESS_ESCAPES = 8'h07;
   localparam logic [7:0] ADDRESS_ARM = 8'h08;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h09;
 
   int errors = 0;
   int arm_writes = 0;
@@ -24,9 +26,9 @@
   // reference register bank: staging registers and each half's armed configuration
   logic [15:0] ratio = 16'd0;
   logic [15:0] segments = 16'd256;
-  logic [15:0] carry_cap = 16'd128;
-  logic [15:0] enc_armed [3] = '{16'd0, 16'd256, 16'd128};
-  logic [15:0] dec_armed [3] = '{16'd0, 16'd256, 16'd128};
+  logic [15:0] carry_cap = 16'(CARRY_CAP_RESET);
+  logic [15:0] enc_armed [3] = '{16'd0, 16'd256, 16'(CARRY_CAP_RESET)};
+  logic [15:0] dec_armed [3] = '{16'd0, 16'd256, 16'(CARRY_CAP_RESET)};
 
   // the reset synchronizer, two plain stages for assertion and release alike
   bit sync_first = 1;
@@ -69,6 +71,7 @@
       ADDRESS_RATIO: return ratio;
       ADDRESS_SEGMENTS: return segments;
       ADDRESS_CARRY_CAP: return carry_cap;
+      ADDRESS_REVISION: return REVISION;
       default: return 16'd0;
     endcase
   endfunction
@@ -95,9 +98,9 @@
   task automatic reset_bank();
     ratio = 16'd0;
     segments = 16'd256;
-    carry_cap = 16'd128;
-    enc_armed = '{16'd0, 16'd256, 16'd128};
-    dec_armed = '{16'd0, 16'd256, 16'd128};
+    carry_cap = 16'(CARRY_CAP_RESET);
+    enc_armed = '{16'd0, 16'd256, 16'(CARRY_CAP_RESET)};
+    dec_armed = '{16'd0, 16'd256, 16'(CARRY_CAP_RESET)};
   endtask
 
   // ring_out_valid changes only just after a rising edge of ring_clk
--- a/tb/tulip_fbc_tb.sv
+++ b/tb/tulip_fbc_tb.sv
@@ -123,6 +123,10 @@
   int segment_mismatches = 0;
   bit outputs_known = 0;
 
+  // The frames coded at the reset configuration are checked against the model at this carry cap. A run
+  // with +reset_cap=128 checks them against the base's reset value and must fail.
+  int reset_cap = CARRY_CAP_RESET;
+
   task automatic report_error(input string message);
     errors++;
     if (errors <= 3 * PRINT_LIMIT) $display("ERROR at cycle %0d: %s", cycle, message);
@@ -1421,12 +1425,15 @@
     read_expect(8'h00, 16'h7FBC, "ID");
     read_expect(8'h01, 16'd0, "RATIO after reset");
     read_expect(8'h02, 16'd256, "SEGMENTS after reset");
-    read_expect(8'h03, 16'd128, "CARRY_CAP after reset");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after reset");
     read_expect(8'h07, 16'd0, "ESCAPES");
     read_expect(8'h08, 16'd0, "ARM, which is write-only");
-    read_expect(8'h09, 16'd0, "an unmapped address");
+    read_expect(8'h09, REVISION, "REVISION");
+    read_expect(8'h0A, 16'd0, "an unmapped address");
     ring.write(8'h00, 16'h1234);
     read_expect(8'h00, 16'h7FBC, "ID after a write");
+    ring.write(8'h09, 16'h5555);
+    read_expect(8'h09, REVISION, "REVISION after a write");
     ring.write(8'h40, 16'h5555);
     read_expect(8'h40, 16'd0, "an unmapped address after a write");
     ring.write(8'h02, 16'd5);
@@ -1493,7 +1500,7 @@
     read_expect(8'h07, 16'd0, "ESCAPES after a ring reset");
     read_expect(8'h01, 16'd0, "RATIO after a ring reset");
     read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
-    read_expect(8'h03, 16'd128, "CARRY_CAP after a ring reset");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after a ring reset");
     settle_ring();
     queue_frame(entry, 0);
     wait_drained("the frame after a ring reset");
@@ -1501,8 +1508,142 @@
   endtask
 
   task automatic find_default_case(output tulip_case found);
-    load_case("workload", found);
-    if (found.ratio != 0 || found.nseg != 256 || found.carry_cap != 128) fail_now("the workload does not use the reset configuration");
+    load_case($sformatf("poweron%0d", reset_cap), found);
+    if (found.ratio != 0 || found.nseg != 256 || found.carry_cap != reset_cap) fail_now($sformatf("case %s does not use the reset configuration", found.name));
+  endtask
+
+  // releases ring_rst_n with a read in the first access that the node takes, its header in the fourth ring
+  // cycle after the release, and the core reset too when with_core is set
+  task automatic release_ring_read(input logic [7:0] address, input logic [15:0] expected, input bit with_core, input string what);
+    int reads;
+    reads = ring.reads_seen;
+    fork
+      release_ring_reset('{17'h0, 17'h0, 17'h0, {1'b1, ring.header(1'b0, address)}, {1'b1, 16'h0000}});
+      if (with_core) begin
+        wait (ring_rst_n === 1'b1);
+        @(posedge core_clk);
+        #0.4;
+        core_rst_n = 1'b1;
+        source_watch_ready = 1;
+      end
+    join
+    if (ring.reads_seen != reads + 1) report_error($sformatf("%s returned no data beat", what));
+    else if (ring.read_value !== expected) report_error($sformatf("%s reads %04h, expected %04h", what, ring.read_value, expected));
+  endtask
+
+  task automatic frame_checked(input string what, input tulip_case entry);
+    $display("%s: checked against %s (carry_cap %0d), %0d word and %0d segment mismatches in the run so far", what, entry.name, entry.carry_cap, word_mismatches, segment_mismatches);
+  endtask
+
+  task automatic stage_cap_128();
+    ring.write(8'h03, 16'd128);
+    ring.arm(2'b11);
+    settle_ring();
+  endtask
+
+  // The reset value of CARRY_CAP and the REVISION register. A frame coded at the reset configuration (2:1,
+  // 256 segments, cap 32) is checked against poweron32, and one coded at a cap of 128 against poweron128,
+  // which holds the same pixels. The core loads the armed configuration after a core reset, and a ring reset
+  // alone posts nothing, so the core keeps its cap until ARM is written. Each kind of reset is followed once
+  // by CARRY_CAP and once by REVISION in the first ring access after it ends.
+  task automatic test_reset_values();
+    tulip_case reset_frame;
+    tulip_case cap_128;
+    int frame_start;
+    int first;
+    int pass_lines;
+    load_case($sformatf("poweron%0d", reset_cap), reset_frame);
+    load_case("poweron128", cap_128);
+    if (reset_frame.ratio != 0 || reset_frame.nseg != 256 || cap_128.ratio != 0 || cap_128.nseg != 256) fail_now("the power-on cases are not at the reset ratio and segment count");
+    set_traffic(0, 0, 100, 100);
+
+    // power-on, with no ring write before the frame
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP in the first ring access after power-on");
+    read_expect(8'h09, REVISION, "REVISION after power-on");
+    read_expect(8'h00, 16'h7FBC, "ID after power-on");
+    queue_frame(reset_frame, 0);
+    wait_drained("the frame after power-on");
+    settle_idle();
+    frame_checked("the frame after power-on", reset_frame);
+
+    // a ring reset alone in the middle of the first of two frames at 128
+    stage_cap_128();
+    frame_start = source_queue.size();
+    first = expected_segments.size();
+    queue_frame(cap_128, 0);
+    queue_frame(cap_128, 0);
+    wait_decoded(first + cap_128.nseg / 2);
+    drop_ring_reset(0);
+    release_ring_read(8'h03, 16'(CARRY_CAP_RESET), 0, "CARRY_CAP in the first ring access after a ring reset in the middle of a frame");
+    if (source_position >= frame_start + cap_128.lines * cap_128.nseg) report_error("the encoder took the second frame before the ring reset ended");
+    read_expect(8'h09, REVISION, "REVISION after a ring reset in the middle of a frame");
+    read_expect(8'h00, 16'h7FBC, "ID after a ring reset in the middle of a frame");
+    wait_drained("two frames at 128 across a ring reset");
+    settle_idle();
+    frame_checked("two frames across a ring reset", cap_128);
+
+    // ARM takes the staging registers' reset values to the core
+    ring.arm(2'b11);
+    settle_ring();
+    queue_frame(reset_frame, 0);
+    wait_drained("the frame after ARM following a ring reset");
+    settle_idle();
+    frame_checked("the frame after ARM following a ring reset", reset_frame);
+
+    // a ring reset alone between frames leaves the core at 128 and the armed configurations at 32
+    stage_cap_128();
+    drop_ring_reset(0);
+    release_ring_read(8'h09, REVISION, 0, "REVISION in the first ring access after a ring reset between frames");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after a ring reset between frames");
+
+    // a core reset alone in the middle of the second of two frames at 128, after which the core loads 32
+    pass_lines = memory_line_start.size();
+    first = expected_segments.size();
+    queue_frame(cap_128, 0);
+    queue_frame(cap_128, 0);
+    wait_decoded(first + cap_128.lines * cap_128.nseg + cap_128.nseg / 2);
+    drop_core_reset(0);
+    abort_streams(pass_lines + cap_128.lines, pass_lines + cap_128.lines);
+    queue_frame(reset_frame, 0);
+    release_core_reset(0);
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP in the first ring access after a core reset in the middle of a frame");
+    read_expect(8'h09, REVISION, "REVISION after a core reset in the middle of a frame");
+    wait_ready("a core reset in the middle of a frame");
+    wait_drained("the frame after a core reset in the middle of a frame");
+    settle_idle();
+    frame_checked("the frame after a core reset in the middle of a frame", reset_frame);
+
+    // a core reset alone between frames
+    core_rst_n = 1'b0;
+    repeat (3) @(posedge core_clk);
+    pass_lines = memory_line_start.size();
+    abort_streams(pass_lines, pass_lines);
+    queue_frame(reset_frame, 0);
+    release_core_reset(0);
+    read_expect(8'h09, REVISION, "REVISION in the first ring access after a core reset between frames");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after a core reset between frames");
+    wait_ready("a core reset between frames");
+    wait_drained("the frame after a core reset between frames");
+    settle_idle();
+    frame_checked("the frame after a core reset between frames", reset_frame);
+
+    // both resets in the middle of a frame at 128, after which the core loads 32
+    stage_cap_128();
+    pass_lines = memory_line_start.size();
+    first = expected_segments.size();
+    queue_frame(cap_128, 0);
+    wait_decoded(first + cap_128.nseg / 2);
+    drop_core_reset(0);
+    drop_ring_reset(0);
+    abort_streams(pass_lines, pass_lines);
+    queue_frame(reset_frame, 0);
+    release_ring_read(8'h09, REVISION, 1, "REVISION in the first ring access after both resets");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after both resets");
+    read_expect(8'h00, 16'h7FBC, "ID after both resets");
+    wait_ready("both resets");
+    wait_drained("the frame after both resets");
+    settle_idle();
+    frame_checked("the frame after both resets", reset_frame);
   endtask
 
   task automatic test_ring_reset();
@@ -1641,7 +1782,7 @@
     release_ring_reset('{});
     read_expect(8'h01, 16'd0, "RATIO after a ring reset");
     read_expect(8'h02, 16'd256, "SEGMENTS after a ring reset");
-    read_expect(8'h03, 16'd128, "CARRY_CAP after a ring reset");
+    read_expect(8'h03, 16'(CARRY_CAP_RESET), "CARRY_CAP after a ring reset");
     ring.stage(coded.ratio, coded.nseg, coded.carry_cap);
 
     // with nothing armed since, each half must go on with the configuration that it holds
@@ -2222,6 +2363,7 @@
     string plusarg_cases;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("reset_cap=%d", reset_cap));
     if ($value$plusargs("cases=%s", plusarg_cases)) case_directory = plusarg_cases;
     source_random = 32'h9E3779B9 ^ (seed * 32'd2654435761);
     cmp_random = 32'h7F4A7C15 ^ (seed * 32'd40503);
@@ -2244,7 +2386,10 @@
         test_escape_overflow();
       end
       "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
+      "ring_reset": begin
+        test_reset_values();
+        test_ring_reset();
+      end
       "markers": test_markers();
       "split_config": test_split_config();
       "reset_edges": begin
