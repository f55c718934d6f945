module tulip_allocator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       line_first,
  input  logic       line_last,
  input  logic       frame_first,
  input  logic [1:0] ratio,
  input  logic [8:0] nseg,
  input  logic [7:0] carry_cap,
  input  logic [8:0] spend,
  output logic [7:0] nominal,
  output logic [7:0] cap
);

  localparam int FIXED_NOMINALS = 4;
  localparam int SLOTS = 3;

  // frame configuration
  logic [6:0]  nominal_a_q;
  logic [7:0]  carry_cap_q;
  logic [8:0]  nseg_q;
  logic [14:0] remainder_q;

  logic [6:0]  nominal_a_in;
  logic [7:0]  scaled_segments;
  logic [14:0] remainder_in;

  assign nominal_a_in = 7'(tulip_fbc_pkg::nominal_budget(ratio));

  assign scaled_segments = 8'(nseg - 9'(FIXED_NOMINALS));

  // line budget less the fixed nominals and the least nominal of the rest
  always_comb begin
    case (ratio)
      2'd0: remainder_in = 15'(scaled_segments) * 15'd88;
      2'd1: remainder_in = 15'(scaled_segments) * 15'd48;
      default: remainder_in = 15'(scaled_segments) * 15'd28;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nominal_a_q <= 7'd120;
      carry_cap_q <= 8'd128;
      nseg_q <= 9'd256;
      remainder_q <= 15'd0;
    end else if (take && frame_first) begin
      nominal_a_q <= nominal_a_in;
      carry_cap_q <= carry_cap;
      nseg_q <= nseg;
      remainder_q <= remainder_in;
    end
  end

  // position of the segment in the loop stage
  logic [7:0]  index_q;
  logic        first_line_q;
  logic        line_parity_q;

  logic [7:0]  index;
  logic        first_line;
  logic [7:0]  next_index;
  logic [8:0]  after_index;

  assign index = line_first ? 8'd0 : index_q;
  assign first_line = frame_first || first_line_q;
  assign next_index = index + 8'd1;
  assign after_index = {1'b0, index} + 9'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= 8'd0;
      first_line_q <= 1'b1;
      line_parity_q <= 1'b0;
    end else if (take && line_last) begin
      index_q <= 8'd0;
      first_line_q <= 1'b0;
      line_parity_q <= !line_parity_q;
    end else if (take) begin
      index_q <= next_index;
      first_line_q <= first_line;
    end
  end

  // section lengths of segments 4 and up, and the divisor at the end of a line
  logic [15:0] length_sum_q;
  logic [15:0] length_sum;
  logic        counted;

  assign counted = index >= 8'(FIXED_NOMINALS);
  assign length_sum = (line_first ? 16'd0 : length_sum_q) + (counted ? 16'(spend) + 16'd2 : 16'd0);

  always_ff @(posedge clk) begin
    if (take) begin
      length_sum_q <= length_sum;
    end
  end

  // scale division in radix 4: three, three and one quotient digits in three cycles.
  // Every weight is at least 2, so R / P is at most (A - 32) / 2 = 44, S is at
  // most 11,264 and the limit of 32,767 never applies: fourteen quotient bits
  // suffice. For the same reason the first digit is at most 2 and needs no
  // triple of the divisor, which is formed beside it. The last digit also goes
  // straight to the nominal of segment 4, whose product can fall in its cycle.
  logic [1:0]  division_phase_q;
  logic [15:0] divisor_q;
  logic [17:0] triple_q;
  logic [15:0] partial_q;
  logic [13:0] scale_q;

  logic [17:0] divisor_triple;
  logic [17:0] triple;
  logic [5:0]  dividend_bits;
  logic [15:0] partial [4];
  logic [5:0]  digits;

  assign divisor_triple = {2'd0, divisor_q} + {1'b0, divisor_q, 1'b0};
  assign triple = (division_phase_q == 2'd1) ? divisor_triple : triple_q;
  assign dividend_bits = (division_phase_q == 2'd1) ? remainder_q[5:0] : 6'd0;

  always_comb begin
    partial[0] = (division_phase_q == 2'd1) ? {7'd0, remainder_q[14:6]} : partial_q;
    for (int i = 0; i < 3; i++) begin
      logic [17:0] shifted;
      logic [18:0] less_one;
      logic [18:0] less_two;
      logic [18:0] less_three;
      logic        three_allowed;
      shifted = {partial[i], dividend_bits[5 - 2 * i -: 2]};
      less_one = {1'b0, shifted} - {3'd0, divisor_q};
      less_two = {1'b0, shifted} - {2'd0, divisor_q, 1'b0};
      less_three = {1'b0, shifted} - {1'b0, (i == 0) ? triple_q : triple};
      three_allowed = (i != 0) || (division_phase_q != 2'd1);
      if (three_allowed && !less_three[18]) begin
        digits[5 - 2 * i -: 2] = 2'd3;
        partial[i + 1] = less_three[15:0];
      end else if (!less_two[18]) begin
        digits[5 - 2 * i -: 2] = 2'd2;
        partial[i + 1] = less_two[15:0];
      end else if (!less_one[18]) begin
        digits[5 - 2 * i -: 2] = 2'd1;
        partial[i + 1] = less_one[15:0];
      end else begin
        digits[5 - 2 * i -: 2] = 2'd0;
        partial[i + 1] = shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      division_phase_q <= 2'd0;
    end else if (take && line_last) begin
      division_phase_q <= 2'd1;
    end else if (division_phase_q == 2'd3) begin
      division_phase_q <= 2'd0;
    end else if (division_phase_q != 2'd0) begin
      division_phase_q <= division_phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && line_last) begin
      divisor_q <= length_sum;
    end
    if (division_phase_q == 2'd1) begin
      triple_q <= divisor_triple;
    end
    if (division_phase_q == 2'd1 || division_phase_q == 2'd2) begin
      partial_q <= partial[3];
    end
    case (division_phase_q)
      2'd1: scale_q[13:8] <= digits;
      2'd2: scale_q[7:2] <= digits;
      2'd3: scale_q[1:0] <= digits[5:4];
      default: ;
    endcase
  end

  // spend memory, two spends a word, in bits 8:0 and 24:16
  logic        pending_write_q;
  logic [7:0]  pending_address_q;
  logic [31:0] pending_data_q;
  logic [8:0]  held_spend_q;
  logic [17:0] first_pair_q;
  logic [8:0]  previous_segments_q;

  logic        pair_done;

  assign pair_done = take && (index[0] || line_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_q <= 1'b0;
      previous_segments_q <= 9'd0;
    end else begin
      pending_write_q <= pair_done;
      if (take && line_last) begin
        previous_segments_q <= 9'(index) + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !index[0]) begin
      held_spend_q <= spend;
    end
    if (take && index == 8'd4) begin
      first_pair_q[8:0] <= spend;
    end
    if (take && index == 8'd5) begin
      first_pair_q[17:9] <= spend;
    end
    if (pair_done) begin
      pending_address_q <= {line_parity_q, index[7:1]};
      pending_data_q <= index[0] ? {7'd0, spend, 7'd0, held_spend_q} : {23'd0, spend};
    end
  end

  // read-ahead of the previous line's spends
  // Word 2 (segments 4 and 5) would land a cycle too late for the nominal of
  // segment 4 on a line that follows at once, so it is taken from first_pair_q
  // into slot 0 when the line above ends, and the reads start at word 3.
  logic        reads_on_q;
  logic [7:0]  read_word_q;
  logic        landing_q;
  logic [1:0]  count_q;
  logic [17:0] slot_q [SLOTS];

  logic [7:0]  previous_words;
  logic        line_restart;
  logic        pop;
  logic [2:0]  occupied;
  logic        issue;
  logic        land;
  logic [1:0]  landing_slot;
  logic [31:0] memory_read_data;

  assign previous_words = previous_segments_q[8:1] + 8'(previous_segments_q[0]);
  assign line_restart = take && line_last;
  assign occupied = 3'(count_q) + 3'(landing_q) - 3'(pop);
  assign issue = reads_on_q && !pending_write_q && read_word_q < previous_words && occupied < 3'(SLOTS) && !line_restart;
  assign land = landing_q && !line_restart;
  assign landing_slot = count_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_on_q <= 1'b0;
      read_word_q <= 8'd3;
      landing_q <= 1'b0;
      count_q <= 2'd0;
    end else if (line_restart) begin
      reads_on_q <= 1'b0;
      read_word_q <= 8'd3;
      landing_q <= 1'b0;
      count_q <= 2'd1;
    end else begin
      if (take && line_first && !frame_first) begin
        reads_on_q <= 1'b1;
      end
      landing_q <= issue;
      count_q <= 2'(occupied);
      if (issue) begin
        read_word_q <= read_word_q + 8'd1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [17:0] shifted;

    if (i == SLOTS - 1) begin : g_top
      assign shifted = slot_q[i];
    end else begin : g_inner
      assign shifted = pop ? slot_q[i + 1] : slot_q[i];
    end

    always_ff @(posedge clk) begin
      if (i == 0 && line_restart) begin
        slot_q[i] <= first_pair_q;
      end else if (land && landing_slot == 2'(i)) begin
        slot_q[i] <= {memory_read_data[24:16], memory_read_data[8:0]};
      end else begin
        slot_q[i] <= shifted;
      end
    end
  end

  tulip_sram_256x32 u_spend_memory (
    .clk        (clk),
    .enable     (pending_write_q || issue),
    .write      (pending_write_q),
    .address    (pending_write_q ? pending_address_q : {!line_parity_q, read_word_q[6:0]}),
    .write_data (pending_data_q),
    .read_data  (memory_read_data)
  );

  // nominal of the segment after next, a segment ahead of its use
  logic        after_scaled;
  logic [8:0]  after_spend;
  logic [8:0]  after_length;
  logic [13:0] factor;
  logic [22:0] product;
  logic [14:0] share;
  logic [7:0]  nominal_after_q;

  assign after_scaled = !first_line && after_index >= 9'(FIXED_NOMINALS) && after_index < previous_segments_q;
  assign pop = take && after_scaled && (after_index[0] || after_index + 9'd1 == previous_segments_q);
  assign after_spend = after_index[0] ? slot_q[0][17:9] : slot_q[0][8:0];
  assign after_length = after_spend + 9'd2;
  assign factor = {scale_q[13:2], (division_phase_q == 2'd3) ? digits[5:4] : scale_q[1:0]};
  assign product = 23'(after_length) * 23'(factor);
  assign share = product[22:8];

  always_ff @(posedge clk) begin
    if (take && after_scaled) begin
      nominal_after_q <= (share >= 15'd96) ? 8'd128 : 8'(share) + 8'(tulip_fbc_pkg::LEAST_NOMINAL);
    end
  end

  // The flag goes with the nominal, so that the next segment's selects come from a register.
  logic        next_scaled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_scaled_q <= 1'b0;
    end else if (take) begin
      next_scaled_q <= after_scaled;
    end
  end

  // nominal and cap of the next segment
  logic [6:0]  next_a;
  logic [7:0]  nominal_q;
  logic [7:0]  cap_q;

  assign next_a = frame_first ? nominal_a_in : nominal_a_q;

  // The cap is reset so that the loop never meets an unknown value on a line's
  // first segment, where it has no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nominal_q <= 8'd120;
      cap_q <= 8'd128;
    end else if (take && next_scaled_q) begin
      nominal_q <= nominal_after_q;
      cap_q <= carry_cap_q;
    end else if (take) begin
      nominal_q <= {1'b0, next_a};
      cap_q <= frame_first ? carry_cap : carry_cap_q;
    end
  end

  assign nominal = nominal_q;
  assign cap = cap_q;

  // invariants
  logic [15:0] nominal_sum_q;
  logic [15:0] nominal_sum;
  logic [15:0] line_budget;

  assign nominal_sum = (line_first ? 16'd0 : nominal_sum_q) + (line_first ? 16'(next_a) : 16'(nominal_q));
  assign line_budget = nseg_q * nominal_a_q;

  always_ff @(posedge clk) begin
    if (take) begin
      nominal_sum_q <= nominal_sum;
    end
  end

  nominals_within_line : assert property (@(posedge clk) disable iff (!rst_n) (take && line_last) |-> nominal_sum <= line_budget);
  nominal_ceiling : assert property (@(posedge clk) disable iff (!rst_n) take |-> nominal_q <= 8'd128);
  length_sum_fits : assert property (@(posedge clk) disable iff (!rst_n) take |-> 17'(line_first ? 16'd0 : length_sum_q) + 17'(spend) + 17'd2 <= 17'hffff);
  spend_ceiling : assert property (@(posedge clk) disable iff (!rst_n) take |-> spend <= 9'd256);
  spend_read_after_write : assert property (@(posedge clk) disable iff (!rst_n) issue |-> !first_line_q && read_word_q < previous_words);
  scale_fits : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:6]} < divisor_q);
  scale_first_digit : assert property (@(posedge clk) disable iff (!rst_n) division_phase_q == 2'd1 |-> {7'd0, remainder_q[14:4]} < divisor_triple);
  next_scaled : assert property (@(posedge clk) disable iff (!rst_n) take |-> next_scaled_q == (!first_line && !line_last && next_index >= 8'(FIXED_NOMINALS)));
  spend_present : assert property (@(posedge clk) disable iff (!rst_n) (take && after_scaled) |-> count_q != 2'd0 && (division_phase_q == 2'd0 || (division_phase_q == 2'd3 && after_index == 9'(FIXED_NOMINALS))));

endmodule
