module parser_proof (
  input         rst_n,
  input         scan_en,
  input         word_valid,
  input [127:0] word_data,
  input [1:0]   word_marks,
  input [1:0]   cfg_ratio,
  input [8:0]   cfg_nseg,
  input [7:0]   nominal,
  input [7:0]   cap,
  input         request_ready,
  input         segment_valid,
  input         segment_line_first,
  input         segment_line_last,
  input         segment_frame_first,
  input         pix_ready
);

  // core clock, with every input changing just after its rising edge
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst_n) && $stable(scan_en) && $stable(word_valid) && $stable(word_data));
      assume ($stable(word_marks) && $stable(cfg_ratio) && $stable(cfg_nseg) && $stable(nominal));
      assume ($stable(cap) && $stable(request_ready) && $stable(segment_valid) && $stable(pix_ready));
      assume ($stable(segment_line_first) && $stable(segment_line_last) && $stable(segment_frame_first));
    end
  end

  wire       take;
  wire       frame_first;
  wire       armed;
  wire [1:0] low_edges;
  wire       run;
  wire       in_frame;
  wire       parser_reset;

  parser_first_take u_harness (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_marks          (word_marks),
    .cfg_ratio           (cfg_ratio),
    .cfg_nseg            (cfg_nseg),
    .nominal             (nominal),
    .cap                 (cap),
    .request_ready       (request_ready),
    .segment_valid       (segment_valid),
    .segment_line_first  (segment_line_first),
    .segment_line_last   (segment_line_last),
    .segment_frame_first (segment_frame_first),
    .pix_ready           (pix_ready),
    .take                (take),
    .frame_first         (frame_first),
    .armed               (armed),
    .low_edges           (low_edges),
    .run                 (run),
    .in_frame            (in_frame),
    .parser_reset        (parser_reset)
  );

  // every reset spans at least two rising edges
`ifndef SHORT_RESET
  always @* begin
    assume (!(rst_n && low_edges == 2'd1));
  end
`endif

  always @* begin
    if (armed && rst_n && take) begin
      assert (frame_first);
      cover (1'b1);
    end
  end

  // the output stage runs after a reset edge, and the parser is reset at the next one
`ifndef SHORT_RESET
  always @* begin
    if (low_edges != 2'd0) begin
      assert (run);
    end
    if (low_edges == 2'd2) begin
      assert (parser_reset);
    end
    if (armed && rst_n) begin
      assert (!in_frame);
    end
  end
`endif

endmodule
