--- a/rtl/tulip_config_sync.sv
+++ b/rtl/tulip_config_sync.sv
@@ -13,6 +13,8 @@
   output logic [6:0]  ring_status_flags,
   output logic [15:0] ring_enc_frames,
   output logic [15:0] ring_dec_frames,
+  output logic [15:0] ring_escapes,
+  output logic        ring_escape_overflow,
   output logic        enc_cfg_loaded,
   output logic [1:0]  enc_cfg_ratio,
   output logic [8:0]  enc_cfg_nseg,
@@ -23,6 +25,8 @@
   output logic [7:0]  dec_cfg_carry_cap,
   input  logic        enc_frame_start,
   input  logic [2:0]  enc_frame_flags,
+  input  logic [15:0] enc_frame_escapes,
+  input  logic        enc_frame_escape_overflow,
   input  logic        dec_frame_start,
   input  logic [3:0]  dec_frame_flags
 );
@@ -47,11 +51,12 @@
   logic status_restart;
   logic [2:0] enc_flags;
   logic [3:0] dec_flags;
+  logic [16:0] enc_escapes;
   logic [15:0] enc_count;
   logic [15:0] dec_count;
   logic status_dirty;
   logic status_toggle;
-  logic [38:0] status_hold;
+  logic [55:0] status_hold;
   logic status_ack;
   logic status_idle;
   logic status_post;
@@ -159,9 +164,11 @@
     if (frame_start) begin
       if (enc_frame_start) begin
         enc_flags <= enc_frame_flags;
+        enc_escapes <= {enc_frame_escape_overflow, enc_frame_escapes};
         enc_count <= (status_restart ? 16'd0 : enc_count) + 16'd1;
       end else if (status_restart) begin
         enc_flags <= 3'd0;
+        enc_escapes <= 17'd0;
         enc_count <= 16'd0;
       end
       if (dec_frame_start) begin
@@ -203,7 +210,7 @@
       status_hold <= '0;
     end else if (status_post) begin
       status_toggle <= !status_toggle;
-      status_hold <= {dec_flags, enc_flags, dec_count, enc_count};
+      status_hold <= {enc_escapes, dec_flags, enc_flags, dec_count, enc_count};
     end
   end
 
@@ -225,8 +232,10 @@
       ring_status_flags <= 7'd0;
       ring_enc_frames <= 16'd0;
       ring_dec_frames <= 16'd0;
+      ring_escapes <= 16'd0;
+      ring_escape_overflow <= 1'b0;
     end else if (status_take) begin
-      {ring_status_flags, ring_dec_frames, ring_enc_frames} <= status_hold;
+      {ring_escape_overflow, ring_escapes, ring_status_flags, ring_dec_frames, ring_enc_frames} <= status_hold;
     end
   end
 
--- a/rtl/tulip_enc_input.sv
+++ b/rtl/tulip_enc_input.sv
@@ -22,7 +22,6 @@
   output logic [1:0]   frame_ratio,
   output logic [8:0]   frame_nseg,
   output logic [7:0]   frame_carry_cap,
-  output logic         frame_start,
   output logic [2:0]   frame_flags
 );
 
@@ -34,7 +33,6 @@
   logic       first_line_q;
   logic [2:0] flags_q;
   logic       valid_q;
-  logic       frame_start_q;
   logic [2:0] frame_flags_q;
   logic [1:0] ratio_q;
   logic [8:0] nseg_q;
@@ -78,7 +76,6 @@
       first_line_q <= 1'b0;
       flags_q <= 3'd0;
       valid_q <= 1'b0;
-      frame_start_q <= 1'b0;
       frame_flags_q <= 3'd0;
       ratio_q <= 2'd0;
       nseg_q <= 9'd256;
@@ -87,7 +84,6 @@
       ready_q <= cfg_loaded && !stall_request && !spare;
       advance_q <= !stall_request;
       spare_q <= spare;
-      frame_start_q <= new_frame;
       if (advance_q) begin
         valid_q <= taken;
       end
@@ -137,7 +133,6 @@
   assign frame_ratio = ratio_q;
   assign frame_nseg = nseg_q;
   assign frame_carry_cap = carry_cap_q;
-  assign frame_start = frame_start_q;
   assign frame_flags = frame_flags_q;
 
 endmodule
--- a/rtl/tulip_encoder.sv
+++ b/rtl/tulip_encoder.sv
@@ -17,7 +17,9 @@
   output logic         enc_cmp_eol,
   output logic [127:0] enc_cmp_data,
   output logic         frame_start,
-  output logic [2:0]   frame_flags
+  output logic [2:0]   frame_flags,
+  output logic [15:0]  frame_escapes,
+  output logic         frame_escape_overflow
 );
 
   localparam int STAGES = 11;
@@ -80,7 +82,6 @@
     .frame_ratio         (frame_ratio),
     .frame_nseg          (frame_nseg),
     .frame_carry_cap     (frame_carry_cap),
-    .frame_start         (frame_start),
     .frame_flags         (frame_flags)
   );
 
@@ -286,6 +287,35 @@
     .section_shift  (section_shift)
   );
 
+  // escaped segments of the frame, counted as they leave E8
+  // The first segment of a frame starts the count again. frame_start hands the count of the frame before
+  // it to the status snapshot in the same cycle, together with the input's flags of that frame.
+  logic        section_passes;
+  logic        escape_passes;
+  logic [15:0] escape_count_q;
+  logic        escape_overflow_q;
+
+  assign section_passes = valid_q[8] && advance;
+  assign escape_passes = section_passes && section_mode == tulip_fbc_pkg::MODE_ESCAPE;
+  assign frame_start = section_passes && frame_first_q[8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      escape_count_q <= 16'd0;
+      escape_overflow_q <= 1'b0;
+    end else if (frame_start) begin
+      escape_count_q <= {15'd0, escape_passes};
+      escape_overflow_q <= 1'b0;
+    end else if (escape_passes && escape_count_q == 16'hFFFF) begin
+      escape_overflow_q <= 1'b1;
+    end else if (escape_passes) begin
+      escape_count_q <= escape_count_q + 16'd1;
+    end
+  end
+
+  assign frame_escapes = escape_count_q;
+  assign frame_escape_overflow = escape_overflow_q;
+
   // E8 to E10 merge levels and section assembly
   logic [255:0] section;
   logic [8:0]   packed_length;
@@ -348,6 +378,9 @@
   assign enc_cmp_eol = output_marks[0];
 
   coded_stride_fits : assert property (@(posedge clk) disable iff (!rst_n) (valid_q[8] && section_mode == tulip_fbc_pkg::MODE_CODED) |-> section_stride <= 5'd30);
+  escape_count_holds : assert property (@(posedge clk) disable iff (!rst_n) !section_passes |=> $stable({escape_overflow_q, escape_count_q}));
+  escape_count_restarts : assert property (@(posedge clk) disable iff (!rst_n) frame_start |=> escape_count_q <= 16'd1 && !escape_overflow_q);
+  escape_count_steps : assert property (@(posedge clk) disable iff (!rst_n) (section_passes && !frame_start) |=> escape_count_q - $past(escape_count_q) <= 16'd1 && (!escape_overflow_q || escape_count_q == 16'hFFFF));
   window_in_time : assert property (@(posedge clk) disable iff (!rst_n) (input_valid && advance && !input_frame_first) |-> window_ready);
 
 endmodule
--- a/rtl/tulip_fbc.sv
+++ b/rtl/tulip_fbc.sv
@@ -45,6 +45,8 @@
   logic [6:0] ring_status_flags;
   logic [15:0] ring_enc_frames;
   logic [15:0] ring_dec_frames;
+  logic [15:0] ring_escapes;
+  logic ring_escape_overflow;
   logic enc_cfg_loaded;
   logic [1:0] enc_cfg_ratio;
   logic [8:0] enc_cfg_nseg;
@@ -55,6 +57,8 @@
   logic [7:0] dec_cfg_carry_cap;
   logic enc_frame_start;
   logic [2:0] enc_frame_flags;
+  logic [15:0] enc_frame_escapes;
+  logic enc_frame_escape_overflow;
   logic dec_frame_start;
   logic [3:0] dec_frame_flags;
   logic unused_scan_in;
@@ -91,7 +95,9 @@
     .config_armed   (ring_config_armed),
     .status_flags   (ring_status_flags),
     .enc_frames     (ring_enc_frames),
-    .dec_frames     (ring_dec_frames)
+    .dec_frames     (ring_dec_frames),
+    .escapes        (ring_escapes),
+    .escape_overflow (ring_escape_overflow)
   );
 
   tulip_config_sync u_config (
@@ -109,6 +115,8 @@
     .ring_status_flags   (ring_status_flags),
     .ring_enc_frames     (ring_enc_frames),
     .ring_dec_frames     (ring_dec_frames),
+    .ring_escapes        (ring_escapes),
+    .ring_escape_overflow (ring_escape_overflow),
     .enc_cfg_loaded      (enc_cfg_loaded),
     .enc_cfg_ratio       (enc_cfg_ratio),
     .enc_cfg_nseg        (enc_cfg_nseg),
@@ -119,6 +127,8 @@
     .dec_cfg_carry_cap   (dec_cfg_carry_cap),
     .enc_frame_start     (enc_frame_start),
     .enc_frame_flags     (enc_frame_flags),
+    .enc_frame_escapes   (enc_frame_escapes),
+    .enc_frame_escape_overflow (enc_frame_escape_overflow),
     .dec_frame_start     (dec_frame_start),
     .dec_frame_flags     (dec_frame_flags)
   );
@@ -143,7 +153,9 @@
     .enc_cmp_eol   (enc_cmp_eol),
     .enc_cmp_data  (enc_cmp_data),
     .frame_start   (enc_frame_start),
-    .frame_flags   (enc_frame_flags)
+    .frame_flags   (enc_frame_flags),
+    .frame_escapes (enc_frame_escapes),
+    .frame_escape_overflow (enc_frame_escape_overflow)
   );
 
   tulip_decoder u_dec (
--- a/rtl/tulip_ring_node.sv
+++ b/rtl/tulip_ring_node.sv
@@ -14,7 +14,9 @@
   output logic        config_armed,
   input  logic [6:0]  status_flags,
   input  logic [15:0] enc_frames,
-  input  logic [15:0] dec_frames
+  input  logic [15:0] dec_frames,
+  input  logic [15:0] escapes,
+  input  logic        escape_overflow
 );
 
   localparam logic [15:0] BLOCK_ID = 16'h7FBC;
@@ -25,6 +27,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_ENC_FRAMES = 8'h05;
   localparam logic [7:0] ADDRESS_DEC_FRAMES = 8'h06;
+  localparam logic [7:0] ADDRESS_ESCAPES = 8'h07;
   localparam logic [7:0] ADDRESS_ARM = 8'h08;
   localparam logic [1:0] RATIO_RESET = 2'd0;
   localparam logic [8:0] SEGMENTS_MIN = 9'd16;
@@ -174,9 +177,10 @@
       ADDRESS_RATIO: read_value = {14'd0, ratio};
       ADDRESS_SEGMENTS: read_value = {7'd0, nseg};
       ADDRESS_CARRY_CAP: read_value = {8'd0, carry_cap};
-      ADDRESS_STATUS: read_value = {9'd0, status_flags};
+      ADDRESS_STATUS: read_value = {escape_overflow, 8'd0, status_flags};
       ADDRESS_ENC_FRAMES: read_value = enc_frames;
       ADDRESS_DEC_FRAMES: read_value = dec_frames;
+      ADDRESS_ESCAPES: read_value = escapes;
       default: read_value = 16'd0;
     endcase
   end
