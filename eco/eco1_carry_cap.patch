--- a/rtl/tulip_allocator.sv
+++ b/rtl/tulip_allocator.sv
@@ -304,6 +304,7 @@
   logic [22:0] product;
   logic [14:0] share;
   logic [7:0]  nominal_after_q;
+  logic        after_zero_q;
 
   assign after_scaled = !first_line && after_index >= 9'(FIXED_NOMINALS) && after_index < previous_segments_q;
   assign pop = take && after_scaled && (after_index[0] || after_index + 9'd1 == previous_segments_q);
@@ -319,6 +320,45 @@
     end
   end
 
+  // zero spends above, a segment ahead like the nominal
+  // Segments 1 to 3 are never read back from the spend memory, so their flags of the line above are kept
+  // here. Segment 1 of the line below follows the last segment of this one. Each flag is taken a segment
+  // late from the register that holds its spend for the memory write, because the spend itself arrives
+  // late from the budget loop and feeds the line's length sum.
+  logic [3:1] head_zero_q;
+  logic       after_zero;
+
+  always_ff @(posedge clk) begin
+    if (take && index == 8'd2) begin
+      head_zero_q[1] <= pending_data_q[24:16] == 9'd0;
+    end
+    if (take && index == 8'd3) begin
+      head_zero_q[2] <= held_spend_q == 9'd0;
+    end
+    if (take && index == 8'd4) begin
+      head_zero_q[3] <= pending_data_q[24:16] == 9'd0;
+    end
+  end
+
+  always_comb begin
+    after_zero = 1'b0;
+    if (after_scaled) begin
+      after_zero = after_spend == 9'd0;
+    end else if (line_last) begin
+      after_zero = head_zero_q[1];
+    end else if (after_index == 9'd2) begin
+      after_zero = head_zero_q[2];
+    end else if (after_index == 9'd3) begin
+      after_zero = head_zero_q[3];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (take) begin
+      after_zero_q <= after_zero;
+    end
+  end
+
   // The flag goes with the nominal, so that the next segment's selects come from a register.
   logic        next_scaled_q;
 
@@ -337,6 +377,30 @@
 
   assign next_a = frame_first ? nominal_a_in : nominal_a_q;
 
+  // Carry into a segment is held to half its nominal and to none under a zero spend. The compares read
+  // registers and the configuration only, and the late selects come last. The first line of a frame takes
+  // every spend as nonzero, because the spend slots and the zero flags hold another frame's.
+  logic [6:0] half_nominal;
+  logic [7:0] line_cap;
+  logic [7:0] frame_caps [3];
+  logic [7:0] frame_cap;
+  logic       zero_above;
+
+  assign half_nominal = next_scaled_q ? nominal_after_q[7:1] : {1'b0, nominal_a_q[6:1]};
+  assign line_cap = ({1'b0, half_nominal} < carry_cap_q) ? {1'b0, half_nominal} : carry_cap_q;
+  assign zero_above = !first_line_q && after_zero_q;
+
+  // A new frame's cap is formed from its configuration for each ratio, and the ratio, which reaches
+  // the decoder's allocator late, only selects among them.
+  for (genvar i = 0; i < 3; i++) begin : g_frame_cap
+    logic [7:0] half;
+
+    assign half = tulip_fbc_pkg::nominal_budget(2'(i)) >> 1;
+    assign frame_caps[i] = (carry_cap < half) ? carry_cap : half;
+  end
+
+  assign frame_cap = (ratio == 2'd0) ? frame_caps[0] : (ratio == 2'd1) ? frame_caps[1] : frame_caps[2];
+
   // The cap is reset so that the loop never meets an unknown value on a line's
   // first segment, where it has no effect.
   always_ff @(posedge clk) begin
@@ -345,10 +409,10 @@
       cap_q <= 8'd128;
     end else if (take && next_scaled_q) begin
       nominal_q <= nominal_after_q;
-      cap_q <= carry_cap_q;
+      cap_q <= zero_above ? 8'd0 : line_cap;
     end else if (take) begin
       nominal_q <= {1'b0, next_a};
-      cap_q <= frame_first ? carry_cap : carry_cap_q;
+      cap_q <= frame_first ? frame_cap : zero_above ? 8'd0 : line_cap;
     end
   end
 
@@ -377,6 +441,7 @@
   scale_fits : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:6]} < divisor_q);
   scale_first_digit : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:4]} < divisor_triple);
   next_scaled : assert property (@(posedge clk) disable iff (!rst_n) take |-> next_scaled_q == (!first_line && !line_last && next_index >= 8'(FIXED_NOMINALS)));
+  cap_within_half : assert property (@(posedge clk) disable iff (!rst_n) $past(take) |-> cap_q <= {1'b0, nominal_q[7:1]});
   spend_present : assert property (@(posedge clk) disable iff (!rst_n) (take && after_scaled) |-> count_q != 2'd0 && (division_phase_q == 2'd0 || (division_phase_q == 2'd3 && after_index == 9'(FIXED_NOMINALS))));
 
 endmodule
