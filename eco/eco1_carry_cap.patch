--- a/rtl/tulip_allocator.sv
+++ b/rtl/tulip_allocator.sv
@@ -292,6 +292,7 @@
   logic [22:0] product;
   logic [14:0] share;
   logic [6:0]  next_a;
+  logic [7:0]  scaled_nominal;
   logic [7:0]  nominal_q;
   logic [7:0]  cap_q;
 
@@ -301,20 +302,64 @@
   assign previous_length = 9'(previous_spend) + 9'd2;
   assign product = 23'(previous_length) * 23'(scale_q);
   assign share = product[22:8];
+  assign scaled_nominal = (share >= 15'd96) ? 8'd128 : 8'(share) + 8'(tulip_fbc_pkg::LEAST_NOMINAL);
   assign next_a = frame_first ? nominal_a_in : nominal_a_q;
 
+  // zero spends of segments 1 to 3 of the line above, which the spend memory does not hold back
+  logic [3:1] head_zero_q;
+  logic       head_zero;
+
+  always_ff @(posedge clk) begin
+    for (int i = 1; i <= 3; i++) begin
+      if (take && index == 8'(i)) begin
+        head_zero_q[i] <= spend == 8'd0;
+      end
+    end
+  end
+
+  always_comb begin
+    head_zero = 1'b0;
+    for (int i = 1; i <= 3; i++) begin
+      if (next_index == 8'(i)) begin
+        head_zero = head_zero_q[i];
+      end
+    end
+  end
+
+  // Next values of the nominal and of the base revision's cap, reset and hold included. They are kept as
+  // nets because the placed layout of the base revision holds them, so that the change can be added there.
+  (* keep *) logic [7:0] nominal_next;
+  (* keep *) logic [7:0] carry_cap_next;
+
+  always_comb begin
+    if (!rst_n) begin
+      nominal_next = 8'd120;
+      carry_cap_next = 8'd128;
+    end else if (take) begin
+      nominal_next = scaled ? scaled_nominal : {1'b0, next_a};
+      carry_cap_next = frame_first ? carry_cap : carry_cap_q;
+    end else begin
+      nominal_next = nominal_q;
+      carry_cap_next = cap_q;
+    end
+  end
+
+  // Carry into a segment is held to half its nominal and to none under a zero spend. The first line of a
+  // frame takes every spend as nonzero, because the spend memory and head_zero_q hold another frame's.
+  logic       zero_above;
+  logic [7:0] capped;
+
+  assign zero_above = scaled ? previous_spend == 8'd0 : !first_line && head_zero;
+  assign capped = ({1'b0, nominal_next[7:1]} < carry_cap_next) ? {1'b0, nominal_next[7:1]} : carry_cap_next;
+
   // The cap is reset so that the loop never meets an unknown value on a line's
   // first segment, where it has no effect.
   always_ff @(posedge clk) begin
+    nominal_q <= nominal_next;
     if (!rst_n) begin
-      nominal_q <= 8'd120;
       cap_q <= 8'd128;
-    end else if (take && scaled) begin
-      nominal_q <= (share >= 15'd96) ? 8'd128 : 8'(share) + 8'(tulip_fbc_pkg::LEAST_NOMINAL);
-      cap_q <= carry_cap_q;
     end else if (take) begin
-      nominal_q <= {1'b0, next_a};
-      cap_q <= frame_first ? carry_cap : carry_cap_q;
+      cap_q <= zero_above ? 8'd0 : capped;
     end
   end
 
@@ -341,6 +386,7 @@
   spend_ceiling : assert property (@(posedge clk) disable iff (!rst_n) take |-> spend <= 8'd254);
   spend_read_after_write : assert property (@(posedge clk) disable iff (!rst_n) issue |-> !first_line_q && read_word_q < previous_words);
   scale_fits : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:6]} < divisor_q);
+  cap_within_half : assert property (@(posedge clk) disable iff (!rst_n) $past(take) |-> cap_q <= {1'b0, nominal_q[7:1]});
   spend_present : assert property (@(posedge clk) disable iff (!rst_n) (take && scaled) |-> count_q != 2'd0 && division_phase_q == 2'd0);
 
 endmodule
