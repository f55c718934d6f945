module tulip_dec_parser
  import tulip_fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [1:0]   word_marks,

  input  logic [1:0]   cfg_ratio,
  input  logic [8:0]   cfg_nseg,

  input  logic [7:0]   nominal,
  input  logic [7:0]   cap,
  input  logic         request_ready,

  output logic         take,
  output logic         take_line_first,
  output logic         take_line_last,
  output logic         take_frame_first,
  output logic [8:0]   take_spend,
  output logic [3:0]   errors,

  output logic         section_valid,
  output logic [257:0] section_bits,
  output logic [8:0]   section_budget,
  output logic         section_line_first,
  output logic         section_line_last,
  output logic         section_frame_first,
  output logic         section_first_line
);

  // four word slots in a ring, the pointer as a slot index and a bit offset
  logic [127:0] slot_data [4];
  logic [3:0]   slot_sof;
  logic [3:0]   slot_eol;
  logic [1:0]   read_slot;
  logic [1:0]   write_slot;
  logic [2:0]   count;
  logic [6:0]   offset;
  logic         space;

  // loop state
  logic [8:0]   carry;
  logic [7:0]   index;
  logic         last_section;
  logic         line_start;
  logic         first_word;
  logic         first_line;
  logic         in_frame;
  logic [7:0]   last_index;
  logic [7:0]   cfg_budget;
  logic [7:0]   frame_budget;

  // words at the pointer
  logic [1:0]   slot_1;
  logic [1:0]   slot_2;
  logic [1:0]   slot_3;
  logic [127:0] word_0;
  logic [127:0] word_1;
  logic [127:0] word_2;
  logic         word_3_first;
  logic         sof_0;

  assign slot_1 = read_slot + 2'd1;
  assign slot_2 = read_slot + 2'd2;
  assign slot_3 = read_slot + 2'd3;
  assign word_0 = slot_data[read_slot];
  assign word_1 = slot_data[slot_1];
  assign word_2 = slot_data[slot_2];
  assign word_3_first = slot_data[slot_3][0];
  assign sof_0 = slot_sof[read_slot];

  // mode and stride at the pointer, the shift being left to the field stage
  logic [133:0] head_span;
  logic [6:0]   header;
  logic [1:0]   mode;
  logic [4:0]   stride;

  assign head_span = {word_1[5:0], word_0};
  assign header = head_span[{1'b0, offset} +: 7];
  assign mode = header[1:0];
  assign stride = header[6:2];

  // a frame starts only at the first word of a line
  logic take_sof;
  logic drop_word;
  logic parse_enable;

  assign take_sof = line_start && count != 3'd0 && sof_0;
  assign drop_word = run && !in_frame && line_start && count != 3'd0 && !sof_0;
  assign parse_enable = run && (in_frame || take_sof) && (request_ready || take_sof);

  // budget of this section
  logic [8:0] budget_carried;
  logic [8:0] budget_capped;
  logic [8:0] budget;

  assign budget_carried = {1'b0, nominal} + carry;
  assign budget_capped = {1'b0, nominal} + {1'b0, cap};

  always_comb begin
    if (take_sof) begin
      budget = {1'b0, cfg_budget};
    end else if (line_start) begin
      budget = {1'b0, frame_budget};
    end else if (carry < {1'b0, cap}) begin
      budget = budget_carried;
    end else begin
      budget = budget_capped;
    end
  end

  // ends of zero, flat and escape sections
  logic [9:0] end_zero;
  logic [9:0] end_flat;
  logic [9:0] end_escape;
  logic [9:0] room;

  assign end_zero = {3'b0, offset} + 10'd2;
  assign end_flat = {3'b0, offset} + 10'd32;
  assign end_escape = {3'b0, offset} + {1'b0, budget};
  assign room = {count, 7'd0};

  // A coded section ends at 8 (w + m) + l, where w and l come from the offset alone. Its
  // tests are compares of the stride m with limits formed ahead of the header.
  logic [7:0] stride_base;
  logic [4:0] stride_words;
  logic [2:0] stride_low;
  logic       low_zero;
  logic [7:0] coded_limit;
  logic [6:0] floor_one_signed;
  logic [6:0] ceil_two_signed;
  logic [5:0] floor_one;
  logic [5:0] floor_two;
  logic [5:0] ceil_two;
  logic [5:0] ceil_three;
  logic [5:0] floor_three;
  logic [5:0] ceil_four;
  logic [3:0] coded_offset_high;

  assign stride_base = {1'b0, offset} + 8'(CODED_HEADER_BITS);
  assign stride_words = stride_base[7:3];
  assign stride_low = stride_base[2:0];
  assign low_zero = stride_low == 3'd0;
  assign coded_limit = {1'b0, count, 4'd0} - {3'b0, stride_words} - {7'd0, !low_zero};

  // From offset 126 up the lanes start past bit 7 of the next word, and the
  // limits of the first word, which would fall below zero, are held at zero.
  assign floor_one_signed = 7'd16 - {2'b0, stride_words};
  assign ceil_two_signed = 7'd16 + {6'd0, low_zero} - {2'b0, stride_words};
  assign floor_one = floor_one_signed[6] ? 6'd0 : floor_one_signed[5:0];
  assign floor_two = 6'd32 - {1'b0, stride_words};
  assign ceil_two = ceil_two_signed[6] ? 6'd0 : ceil_two_signed[5:0];
  assign ceil_three = 6'd32 + {5'd0, low_zero} - {1'b0, stride_words};
  // only stride 31 from offset 126 up reaches the fourth word, 258 bits from bit 126 or 127
  assign floor_three = 6'd48 - {1'b0, stride_words};
  assign ceil_four = 6'd48 + {5'd0, low_zero} - {1'b0, stride_words};
  assign coded_offset_high = stride_words[3:0] + stride[3:0];

  logic       complete_coded;
  logic [2:0] floor_coded;
  logic [2:0] ceil_coded;

  assign complete_coded = !coded_limit[7] && {3'b0, stride} <= coded_limit;
  assign floor_coded = 3'({1'b0, stride} >= floor_one) + 3'({1'b0, stride} >= floor_two) + 3'({1'b0, stride} >= floor_three);
  assign ceil_coded = 3'd1 + 3'({1'b0, stride} >= ceil_two) + 3'({1'b0, stride} >= ceil_three) + 3'({1'b0, stride} >= ceil_four);

  // Pick by mode. The last section of a line gives up the rest of its word.
  logic       complete;
  logic [2:0] words_done;
  logic [6:0] offset_next;

  always_comb begin
    case (mode)
      MODE_ZERO: begin
        complete = end_zero <= room;
        words_done = {1'b0, last_section ? end_zero[8:7] + {1'b0, end_zero[6:0] != 7'd0} : end_zero[8:7]};
        offset_next = end_zero[6:0];
      end
      MODE_FLAT: begin
        complete = end_flat <= room;
        words_done = {1'b0, last_section ? end_flat[8:7] + {1'b0, end_flat[6:0] != 7'd0} : end_flat[8:7]};
        offset_next = end_flat[6:0];
      end
      MODE_CODED: begin
        complete = complete_coded;
        words_done = last_section ? ceil_coded : floor_coded;
        offset_next = {coded_offset_high, stride_low};
      end
      default: begin
        complete = end_escape <= room;
        words_done = {1'b0, last_section ? end_escape[8:7] + {1'b0, end_escape[6:0] != 7'd0} : end_escape[8:7]};
        offset_next = end_escape[6:0];
      end
    endcase
  end

  logic advance;
  logic line_end;

  assign advance = parse_enable && complete;
  assign line_end = advance && last_section;

  // Carry of this section. A coded section over its budget leaves none.
  logic [8:0] coded_room;
  logic [5:0] coded_carry_high;
  logic       overrun;
  logic [8:0] carry_next;

  assign coded_room = budget - 9'(CODED_HEADER_BITS);
  assign coded_carry_high = coded_room[8:3] - {1'b0, stride};
  assign overrun = {1'b0, stride} > coded_room[8:3];

  always_comb begin
    case (mode)
      MODE_ZERO: carry_next = budget - 9'd2;
      MODE_FLAT: carry_next = budget - 9'd32;
      MODE_CODED: carry_next = overrun ? 9'd0 : {coded_carry_high, coded_room[2:0]};
      default: carry_next = 9'd0;
    endcase
  end

  always_comb begin
    case (mode)
      MODE_ZERO: take_spend = 9'd0;
      MODE_FLAT: take_spend = 9'd30;
      MODE_CODED: take_spend = {6'(stride) + 6'd1, 3'b000};
      default: take_spend = budget - 9'd2;
    endcase
  end

  assign take = advance;
  assign take_line_first = line_start;
  assign take_line_last = last_section;
  assign take_frame_first = take_sof;

  // words that leave the ring
  logic [2:0] leaving;

  always_comb begin
    if (drop_word) begin
      leaving = 3'd1;
    end else if (advance) begin
      leaving = words_done;
    end else begin
      leaving = 3'd0;
    end
  end

  // marker checks on the leaving words, counted from the pointer's slot
  logic [3:0] leave_mask;
  logic [3:0] last_mask;
  logic [3:0] sof_at;
  logic [3:0] eol_at;
  logic       sof_error;
  logic       eol_error;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      leave_mask[i] = 3'(i) < leaving;
      last_mask[i] = line_end && 3'(i + 1) == leaving;
      sof_at[i] = slot_sof[2'(read_slot + 2'(i))];
      eol_at[i] = slot_eol[2'(read_slot + 2'(i))];
    end
  end

  assign sof_error = advance && |(sof_at & leave_mask & ~{3'b0, first_word});
  assign eol_error = advance && |((eol_at & leave_mask) ^ last_mask);

  // ring update
  logic       fill;
  logic [2:0] count_next;

  assign fill = word_valid && space && run;
  assign count_next = count - leaving + {2'b0, fill};

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data[write_slot] <= word_data;
      slot_sof[write_slot] <= word_marks[1];
      slot_eol[write_slot] <= word_marks[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      write_slot <= 2'd0;
      count <= 3'd0;
      space <= 1'b0;
    end else begin
      read_slot <= read_slot + leaving[1:0];
      write_slot <= write_slot + {1'b0, fill};
      count <= count_next;
      space <= count_next < 3'd4;
    end
  end

  assign word_ready = space && run;

  // pointer and carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 7'd0;
    end else if (line_end) begin
      offset <= 7'd0;
    end else if (advance) begin
      offset <= offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      carry <= carry_next;
    end
  end

  // line and frame state
  logic [7:0] line_last_index;
  assign line_last_index = take_sof ? 8'(cfg_nseg - 9'd1) : last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      line_start <= 1'b1;
      first_word <= 1'b1;
      first_line <= 1'b0;
      index <= 8'd0;
      last_section <= 1'b0;
    end else begin
      if (take_sof && advance) begin
        in_frame <= 1'b1;
      end
      if (advance) begin
        line_start <= last_section;
      end
      if (line_end || drop_word) begin
        first_word <= 1'b1;
      end else if (leaving != 3'd0) begin
        first_word <= 1'b0;
      end
      if (line_end) begin
        first_line <= 1'b0;
      end else if (take_sof && advance) begin
        first_line <= 1'b1;
      end
      if (line_end) begin
        index <= 8'd0;
        last_section <= 1'b0;
      end else if (advance) begin
        index <= index + 8'd1;
        last_section <= index + 8'd1 == line_last_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_budget <= 8'd120;
      last_index <= 8'd255;
    end else if (take_sof && advance) begin
      frame_budget <= cfg_budget;
      last_index <= 8'(cfg_nseg - 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    cfg_budget <= nominal_budget(cfg_ratio);
  end

  // sticky flags {section, no_sof, eol, sof}, restarted when a frame starts
  logic [3:0] raised;
  assign raised = {advance && mode == MODE_CODED && overrun, drop_word, eol_error, sof_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 4'd0;
    end else if (take_sof && advance) begin
      errors <= raised;
    end else begin
      errors <= errors | raised;
    end
  end

  // section to the field stage
  logic [384:0] window;
  assign window = {word_3_first, word_2, word_1, word_0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_valid <= 1'b0;
    end else begin
      section_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    section_bits <= window[{2'b0, offset} +: 258];
    section_budget <= budget;
    section_line_first <= line_start;
    section_line_last <= last_section;
    section_frame_first <= take_sof;
    section_first_line <= first_line || take_sof;
  end

  // checks
  budget_ceiling : assert property (@(posedge clk) disable iff (!rst_n) advance |-> budget <= 9'd256);
  carry_ceiling : assert property (@(posedge clk) disable iff (!rst_n) advance |-> carry_next <= 9'd254);
  ring_bounds : assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4 && leaving <= count);
  section_in_ring : assert property (@(posedge clk) disable iff (!rst_n) advance |-> words_done <= count);

endmodule
