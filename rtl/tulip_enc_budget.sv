module tulip_enc_budget (
  input  logic         clk_loop,
  input  logic         clk_mode,
  input  logic [239:0] pixels,
  input  logic [247:0] chunks,
  input  logic [55:0]  chunk_lengths,
  input  logic [7:0]   lane_zero,
  input  logic [23:0]  raw,
  input  logic [2:0]   shift,
  input  logic         flat,
  input  logic         loop_valid,
  input  logic         loop_line_first,
  input  logic [6:0]   loop_nominal_a,
  input  logic [7:0]   nominal,
  input  logic [7:0]   cap,
  output logic [7:0]   spend,
  output logic [239:0] mode_pixels,
  output logic [247:0] mode_chunks,
  output logic [4:0]   mode_stride,
  output logic [1:0]   mode,
  output logic [8:0]   mode_budget,
  output logic [8:0]   mode_length,
  output logic [23:0]  mode_raw,
  output logic [2:0]   mode_shift
);

  // E5 stride, the longest chunk of the eight lanes
  logic [6:0] pair_longest [4];
  logic [6:0] quad_longest [2];
  logic [6:0] stride;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic [6:0] low;
    logic [6:0] high;

    assign low = chunk_lengths[14 * i +: 7];
    assign high = chunk_lengths[14 * i + 7 +: 7];
    assign pair_longest[i] = (high > low) ? high : low;
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_longest[i] = (pair_longest[2 * i + 1] > pair_longest[2 * i]) ? pair_longest[2 * i + 1] : pair_longest[2 * i];
  end

  assign stride = (quad_longest[1] > quad_longest[0]) ? quad_longest[1] : quad_longest[0];

  // E6 register, with the coded section's length and spend formed ahead of the loop
  logic [239:0] pixels_q;
  logic [247:0] chunks_q;
  logic [4:0]   stride_q;
  logic         stride_fits_q;
  logic [9:0]   coded_length_q;
  logic [7:0]   coded_spend_q;
  logic         zero_q;
  logic         flat_q;
  logic [23:0]  raw_q;
  logic [2:0]   shift_q;

  always_ff @(posedge clk_loop) begin
    pixels_q <= pixels;
    chunks_q <= chunks;
    stride_q <= stride[4:0];
    stride_fits_q <= stride <= 7'(tulip_fbc_pkg::MAX_STRIDE);
    coded_length_q <= {2'd0, stride[4:0], 3'd0} + 10'(tulip_fbc_pkg::CODED_HEADER_BITS);
    coded_spend_q <= {stride[4:0] + 5'd1, 3'd0};
    zero_q <= &lane_zero;
    flat_q <= flat;
    raw_q <= raw;
    shift_q <= shift;
  end

  // E6 budget loop
  // The loop register holds the previous segment's carry before the cap, which
  // is applied in the next segment's cycle together with its nominal.
  logic [8:0]  carry_q;

  logic [8:0]  base;
  logic [8:0]  carry;
  logic        over_cap;
  logic [10:0] left_carry [3];
  logic [10:0] left_cap [3];
  logic [10:0] left [3];
  logic [9:0]  candidate_length [3];
  logic [8:0]  budget;
  logic        coded_fits;
  logic [1:0]  selected_mode;
  logic [8:0]  carry_next;

  assign base = loop_line_first ? {2'd0, loop_nominal_a} : {1'b0, nominal};
  assign carry = loop_line_first ? 9'd0 : carry_q;
  assign over_cap = carry > {1'b0, cap};
  assign candidate_length[0] = 10'd2;
  assign candidate_length[1] = 10'd32;
  assign candidate_length[2] = coded_length_q;

  // the budget left after each candidate is formed with the carry and with the
  // cap, so the cap compare runs beside the subtractions
  for (genvar i = 0; i < 3; i++) begin : g_candidate
    assign left_carry[i] = 11'(base) + 11'(carry) - 11'(candidate_length[i]);
    assign left_cap[i] = 11'(base) + 11'(cap) - 11'(candidate_length[i]);
    assign left[i] = over_cap ? left_cap[i] : left_carry[i];
  end

  assign budget = over_cap ? base + 9'(cap) : base + carry;
  assign coded_fits = stride_fits_q && !left[2][10];

  always_comb begin
    if (zero_q) begin
      selected_mode = tulip_fbc_pkg::MODE_ZERO;
      carry_next = left[0][8:0];
    end else if (flat_q) begin
      selected_mode = tulip_fbc_pkg::MODE_FLAT;
      carry_next = left[1][8:0];
    end else if (coded_fits) begin
      selected_mode = tulip_fbc_pkg::MODE_CODED;
      carry_next = left[2][8:0];
    end else begin
      selected_mode = tulip_fbc_pkg::MODE_ESCAPE;
      carry_next = 9'd0;
    end
  end

  always_ff @(posedge clk_loop) begin
    if (loop_valid) begin
      carry_q <= carry_next;
    end
  end

  // spend for the allocator
  always_comb begin
    case (selected_mode)
      tulip_fbc_pkg::MODE_ZERO: spend = 8'd0;
      tulip_fbc_pkg::MODE_FLAT: spend = 8'd30;
      tulip_fbc_pkg::MODE_CODED: spend = coded_spend_q;
      default: spend = left[0][7:0];
    endcase
  end

  // E7 register
  logic [239:0] mode_pixels_q;
  logic [247:0] mode_chunks_q;
  logic [4:0]   mode_stride_q;
  logic [1:0]   mode_q;
  logic [8:0]   mode_budget_q;
  logic [8:0]   mode_length_q;
  logic [23:0]  mode_raw_q;
  logic [2:0]   mode_shift_q;

  always_ff @(posedge clk_mode) begin
    mode_pixels_q <= pixels_q;
    mode_raw_q <= raw_q;
    mode_shift_q <= shift_q;
    mode_chunks_q <= chunks_q;
    mode_stride_q <= stride_q;
    mode_q <= selected_mode;
    mode_budget_q <= budget;
    case (selected_mode)
      tulip_fbc_pkg::MODE_ZERO: mode_length_q <= 9'd2;
      tulip_fbc_pkg::MODE_FLAT: mode_length_q <= 9'd32;
      tulip_fbc_pkg::MODE_CODED: mode_length_q <= coded_length_q[8:0];
      default: mode_length_q <= budget;
    endcase
  end

  assign mode_pixels = mode_pixels_q;
  assign mode_chunks = mode_chunks_q;
  assign mode_stride = mode_stride_q;
  assign mode = mode_q;
  assign mode_budget = mode_budget_q;
  assign mode_length = mode_length_q;
  assign mode_raw = mode_raw_q;
  assign mode_shift = mode_shift_q;

  budget_ceiling : assert property (@(posedge clk_loop) loop_valid |-> budget <= 9'd256 && budget >= 9'd32);

endmodule
