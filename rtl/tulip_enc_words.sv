module tulip_enc_words (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_stage,
  input  logic         advance,
  input  logic         section_valid,
  input  logic         section_line_first,
  input  logic         section_line_last,
  input  logic         section_frame_first,
  input  logic [255:0] section,
  input  logic [8:0]   section_length,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic [1:0]   word_marks,
  output logic [2:0]   queue_count
);

  localparam int DEPTH = 4;

  // E11 sections back to back from bit 0 of the line's first word
  logic [127:0] partial_q;
  logic [6:0]   offset_q;

  logic [127:0] partial;
  logic [6:0]   offset;
  logic [383:0] joined;
  logic [8:0]   total;
  logic [1:0]   full_words;
  logic [1:0]   new_words;
  logic [127:0] rest;

  assign partial = section_line_first ? 128'd0 : partial_q;
  assign offset = section_line_first ? 7'd0 : offset_q;
  assign joined = {256'd0, partial} | (384'(section) << offset);
  assign total = 9'(offset) + section_length;
  assign full_words = total[8:7];

  // the last word of a line is sent with its zero padding
  assign new_words = (section_line_last && total[6:0] != 7'd0) ? full_words + 2'd1 : full_words;

  always_comb begin
    case (full_words)
      2'd0: rest = joined[127:0];
      2'd1: rest = joined[255:128];
      default: rest = joined[383:256];
    endcase
  end

  always_ff @(posedge clk_stage) begin
    if (section_valid) begin
      partial_q <= section_line_last ? 128'd0 : rest;
      offset_q <= section_line_last ? 7'd0 : total[6:0];
    end
  end

  // marks of the new words
  logic sof_pending_q;
  logic push;
  logic sof_mark;

  assign push = advance && section_valid;
  assign sof_mark = section_frame_first || sof_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_pending_q <= 1'b0;
    end else if (push) begin
      sof_pending_q <= sof_mark && new_words == 2'd0;
    end
  end

  // word queue, up to three new words a cycle and one out
  logic [129:0] entry_q [DEPTH];
  logic [1:0]   write_q;
  logic [1:0]   read_q;
  logic [2:0]   count_q;

  logic [1:0]   pushed;
  logic         pop;
  logic [129:0] new_entry [4];

  assign pushed = push ? new_words : 2'd0;
  assign pop = count_q != 3'd0 && word_ready;

  for (genvar w = 0; w < 3; w++) begin : g_new
    logic first;
    logic last;

    assign first = sof_mark && w == 0;
    assign last = section_line_last && 2'(w + 1) == new_words;
    assign new_entry[w] = {first, last, joined[128 * w +: 128]};
  end

  assign new_entry[3] = '0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [1:0] place;

    assign place = 2'(e) - write_q;

    always_ff @(posedge clk) begin
      if (place < pushed) begin
        entry_q[e] <= new_entry[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_q <= write_q + pushed;
      read_q <= read_q + 2'(pop);
      count_q <= count_q + 3'(pushed) - 3'(pop);
    end
  end

  assign word_valid = count_q != 3'd0;
  assign word_data = entry_q[read_q][127:0];
  assign word_marks = entry_q[read_q][129:128];
  assign queue_count = count_q;

  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) 4'(count_q) + 4'(pushed) - 4'(pop) <= 4'(DEPTH));

endmodule
