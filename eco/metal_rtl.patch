--- a/rtl/tulip_ring_node.sv
+++ b/rtl/tulip_ring_node.sv
@@ -29,10 +29,16 @@
   localparam logic [7:0] ADDRESS_DEC_FRAMES = 8'h06;
   localparam logic [7:0] ADDRESS_ESCAPES = 8'h07;
   localparam logic [7:0] ADDRESS_ARM = 8'h08;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h09;
+  localparam logic [15:0] REVISION = 16'h0001;
   localparam logic [1:0] RATIO_RESET = 2'd0;
   localparam logic [8:0] SEGMENTS_MIN = 9'd16;
   localparam logic [8:0] SEGMENTS_MAX = 9'd256;
   localparam logic [7:0] CARRY_CAP_MAX = 8'd128;
+  // The metal revision resets the staging register and both armed copies to 32, the carry cap of the
+  // first frame before software writes the ring. The clamp stays at 128, and the core's own copies keep
+  // 128, since the core loads an armed configuration before it accepts a segment.
+  localparam logic [7:0] CARRY_CAP_RESET = 8'd32;
 
   logic idle_seen;
   logic previous_valid;
@@ -130,7 +136,7 @@
     if (!rst_n) begin
       ratio <= RATIO_RESET;
       nseg <= SEGMENTS_MAX;
-      carry_cap <= CARRY_CAP_MAX;
+      carry_cap <= CARRY_CAP_RESET;
     end else if (write) begin
       case (execute_address)
         ADDRESS_RATIO: ratio <= ring_in_data[1:0];
@@ -148,7 +154,7 @@
     if (!rst_n) begin
       enc_ratio <= RATIO_RESET;
       enc_nseg <= SEGMENTS_MAX;
-      enc_carry_cap <= CARRY_CAP_MAX;
+      enc_carry_cap <= CARRY_CAP_RESET;
     end else if (arm_write && ring_in_data[0]) begin
       enc_ratio <= ratio;
       enc_nseg <= nseg;
@@ -160,7 +166,7 @@
     if (!rst_n) begin
       dec_ratio <= RATIO_RESET;
       dec_nseg <= SEGMENTS_MAX;
-      dec_carry_cap <= CARRY_CAP_MAX;
+      dec_carry_cap <= CARRY_CAP_RESET;
     end else if (arm_write && ring_in_data[1]) begin
       dec_ratio <= ratio;
       dec_nseg <= nseg;
@@ -181,6 +187,7 @@
       ADDRESS_ENC_FRAMES: read_value = enc_frames;
       ADDRESS_DEC_FRAMES: read_value = dec_frames;
       ADDRESS_ESCAPES: read_value = escapes;
+      ADDRESS_REVISION: read_value = REVISION;
       default: read_value = 16'd0;
     endcase
   end
