module parser_first_take (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [1:0]   word_marks,
  input  logic [1:0]   cfg_ratio,
  input  logic [8:0]   cfg_nseg,
  input  logic [7:0]   nominal,
  input  logic [7:0]   cap,
  input  logic         request_ready,
  input  logic         segment_valid,
  input  logic         segment_line_first,
  input  logic         segment_line_last,
  input  logic         segment_frame_first,
  input  logic         pix_ready,
  output logic         take,
  output logic         frame_first,
  output logic         armed,
  output logic [1:0]   low_edges,
  output logic         run,
  output logic         in_frame,
  output logic         parser_reset
);

  // the decoder's parse stage and output stage, with its own clock gate
  logic parse_clk;

  tulip_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  tulip_dec_parser u_parser (
    .clk                 (parse_clk),
    .rst_n               (rst_n),
    .run                 (run),
    .word_valid          (word_valid),
    .word_ready          (),
    .word_data           (word_data),
    .word_marks          (word_marks),
    .cfg_ratio           (cfg_ratio),
    .cfg_nseg            (cfg_nseg),
    .nominal             (nominal),
    .cap                 (cap),
    .request_ready       (request_ready),
    .take                (take),
    .take_line_first     (),
    .take_line_last      (),
    .take_frame_first    (frame_first),
    .take_spend          (),
    .errors              (),
    .section_valid       (),
    .section_bits        (),
    .section_budget      (),
    .section_line_first  (),
    .section_line_last   (),
    .section_frame_first (),
    .section_first_line  ()
  );

  tulip_dec_output u_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .segment_valid       (segment_valid),
    .segment_pixels      (240'd0),
    .segment_line_first  (segment_line_first),
    .segment_line_last   (segment_line_last),
    .segment_frame_first (segment_frame_first),
    .run                 (run),
    .pix_valid           (),
    .pix_ready           (pix_ready),
    .pix_sof             (),
    .pix_eol             (),
    .pix_data            (),
    .write               (),
    .write_line_first    (),
    .write_line_last     (),
    .write_frame_first   (),
    .write_data          ()
  );

  // armed as in the allocator proof, and the edges of the present reset (at most 2)
  logic armed_q = 1'b0;
  logic [1:0] low_edges_q = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b1;
    end else if (take) begin
      armed_q <= 1'b0;
    end
    if (rst_n) begin
      low_edges_q <= 2'd0;
    end else if (low_edges_q != 2'd2) begin
      low_edges_q <= low_edges_q + 2'd1;
    end
  end

  assign armed = armed_q;
  assign low_edges = low_edges_q;
  assign in_frame = u_parser.in_frame;
  assign parser_reset = !u_parser.in_frame && u_parser.count == 3'd0 && !u_parser.space;

endmodule
