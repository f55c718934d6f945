--- a/rtl/tulip_allocator.sv
+++ b/rtl/tulip_allocator.sv
@@ -292,6 +292,11 @@
   logic [22:0] product;
   logic [14:0] share;
   logic [6:0]  next_a;
+  logic [7:0]  scaled_nominal;
+  logic [7:0]  cap_limit;
+  logic [6:0]  half_nominal;
+  logic        zero_above;
+  logic [7:0]  capped;
   logic [7:0]  nominal_q;
   logic [7:0]  cap_q;
 
@@ -302,6 +307,28 @@
   assign product = 23'(previous_length) * 23'(scale_q);
   assign share = product[22:8];
   assign next_a = frame_first ? nominal_a_in : nominal_a_q;
+  assign scaled_nominal = (share >= 15'd96) ? 8'd128 : 8'(share) + 8'(tulip_fbc_pkg::LEAST_NOMINAL);
+
+  // zero spends of segments 1 to 3 of the line above, which the spend memory does not hold back
+  logic [3:1] head_zero_q;
+  logic       head_segment;
+  logic       next_head_segment;
+
+  assign head_segment = index[7:2] == 6'd0 && index[1:0] != 2'd0;
+  assign next_head_segment = next_index[7:2] == 6'd0 && next_index[1:0] != 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (take && head_segment) begin
+      head_zero_q[index[1:0]] <= spend == 8'd0;
+    end
+  end
+
+  // Carry into a segment is held to half its nominal and to none under a zero spend. The first line of a
+  // frame takes every spend as nonzero, because the spend memory and head_zero_q hold another frame's.
+  assign cap_limit = frame_first ? carry_cap : carry_cap_q;
+  assign half_nominal = scaled ? scaled_nominal[7:1] : next_a[6:1];
+  assign zero_above = scaled ? previous_spend == 8'd0 : !first_line && next_head_segment && head_zero_q[next_index[1:0]];
+  assign capped = ({1'b0, half_nominal} < cap_limit) ? {1'b0, half_nominal} : cap_limit;
 
   // The cap is reset so that the loop never meets an unknown value on a line's
   // first segment, where it has no effect.
@@ -309,12 +336,9 @@
     if (!rst_n) begin
       nominal_q <= 8'd120;
       cap_q <= 8'd128;
-    end else if (take && scaled) begin
-      nominal_q <= (share >= 15'd96) ? 8'd128 : 8'(share) + 8'(tulip_fbc_pkg::LEAST_NOMINAL);
-      cap_q <= carry_cap_q;
     end else if (take) begin
-      nominal_q <= {1'b0, next_a};
-      cap_q <= frame_first ? carry_cap : carry_cap_q;
+      nominal_q <= scaled ? scaled_nominal : {1'b0, next_a};
+      cap_q <= zero_above ? 8'd0 : capped;
     end
   end
 
@@ -341,6 +365,7 @@
   spend_ceiling : assert property (@(posedge clk) disable iff (!rst_n) take |-> spend <= 8'd254);
   spend_read_after_write : assert property (@(posedge clk) disable iff (!rst_n) issue |-> !first_line_q && read_word_q < previous_words);
   scale_fits : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:6]} < divisor_q);
+  cap_within_half : assert property (@(posedge clk) disable iff (!rst_n) $past(take) |-> cap_q <= {1'b0, nominal_q[7:1]});
   spend_present : assert property (@(posedge clk) disable iff (!rst_n) (take && scaled) |-> count_q != 2'd0 && division_phase_q == 2'd0);
 
 endmodule
