module tulip_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_loaded,
  input  logic [1:0]   cfg_ratio,
  input  logic [8:0]   cfg_nseg,
  input  logic [7:0]   cfg_carry_cap,
  input  logic         enc_pix_valid,
  output logic         enc_pix_ready,
  input  logic         enc_pix_sof,
  input  logic         enc_pix_eol,
  input  logic [239:0] enc_pix_data,
  output logic         enc_cmp_valid,
  input  logic         enc_cmp_ready,
  output logic         enc_cmp_sof,
  output logic         enc_cmp_eol,
  output logic [127:0] enc_cmp_data,
  output logic         frame_start,
  output logic [2:0]   frame_flags
);

  localparam int STAGES = 11;

  // After the stall is raised, three words of the last section, two cycles of
  // lag and a full queue of four can still arrive, so 112 leaves a margin.
  localparam logic [8:0] STALL_LEVEL = 9'd112;

  logic         advance;
  logic         stall_request;
  logic [7:0]   fifo_level;
  logic [2:0]   queue_count;
  logic [1:0]   frame_ratio;
  logic [8:0]   frame_nseg;
  logic [7:0]   frame_carry_cap;

  assign stall_request = 9'(fifo_level) + 9'(queue_count) >= STALL_LEVEL;

  // stage clocks, all stopped together by the registered stall
  logic [STAGES:1] stage_clk;

  for (genvar n = 1; n <= STAGES; n++) begin : g_stage
    tulip_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // E1 input register, markers and counters
  logic         input_valid;
  logic [239:0] input_data;
  logic         input_line_first;
  logic         input_line_last;
  logic         input_frame_first;
  logic         input_first_line;

  tulip_enc_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_stage           (stage_clk[1]),
    .cfg_loaded          (cfg_loaded),
    .cfg_ratio           (cfg_ratio),
    .cfg_nseg            (cfg_nseg),
    .cfg_carry_cap       (cfg_carry_cap),
    .stall_request       (stall_request),
    .enc_pix_valid       (enc_pix_valid),
    .enc_pix_ready       (enc_pix_ready),
    .enc_pix_sof         (enc_pix_sof),
    .enc_pix_eol         (enc_pix_eol),
    .enc_pix_data        (enc_pix_data),
    .advance             (advance),
    .segment_valid       (input_valid),
    .segment_data        (input_data),
    .segment_line_first  (input_line_first),
    .segment_line_last   (input_line_last),
    .segment_frame_first (input_frame_first),
    .segment_first_line  (input_first_line),
    .frame_ratio         (frame_ratio),
    .frame_nseg          (frame_nseg),
    .frame_carry_cap     (frame_carry_cap),
    .frame_start         (frame_start),
    .frame_flags         (frame_flags)
  );

  // segment flags down the pipeline
  logic [STAGES:1] valid_q;
  logic [STAGES:1] line_first_q;
  logic [STAGES:1] line_last_q;
  logic [STAGES:1] frame_first_q;
  logic            first_line_q;
  logic [5:3]      flat_q;
  logic            flat;
  logic [2:0]      shift_q [5:3];
  logic [2:0]      segment_shift;

  assign valid_q[1] = input_valid;
  assign line_first_q[1] = input_line_first;
  assign line_last_q[1] = input_line_last;
  assign frame_first_q[1] = input_frame_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[STAGES:2] <= '0;
    end else if (advance) begin
      valid_q[STAGES:2] <= valid_q[STAGES - 1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line_first_q[STAGES:2] <= line_first_q[STAGES - 1:1];
      line_last_q[STAGES:2] <= line_last_q[STAGES - 1:1];
      frame_first_q[STAGES:2] <= frame_first_q[STAGES - 1:1];
      first_line_q <= input_first_line;
      flat_q[3] <= flat;
      flat_q[5:4] <= flat_q[4:3];
      shift_q[3] <= segment_shift;
      shift_q[4] <= shift_q[3];
      shift_q[5] <= shift_q[4];
    end
  end

  // line above, requested from E1 and shown in E2, with the shift that its section left for this segment
  logic [299:0] window;
  logic [2:0]   window_shift;
  logic         window_ready;
  logic [239:0] recon;
  logic [2:0]   recon_shift;

  tulip_line_buffer u_line_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (input_valid && advance),
    .request_line_first  (input_line_first),
    .request_line_last   (input_line_last),
    .request_frame_first (input_frame_first),
    .request_ready       (window_ready),
    .window              (window),
    .window_shift        (window_shift),
    .write               (valid_q[8] && advance),
    .write_line_first    (line_first_q[8]),
    .write_line_last     (line_last_q[8]),
    .write_frame_first   (frame_first_q[8]),
    .write_data          (recon),
    .write_shift         (recon_shift)
  );

  // E2 prediction and k, flat test
  logic [239:0] pixels_q;
  logic [239:0] prediction;
  logic [95:0]  rice_k;

  always_ff @(posedge stage_clk[2]) begin
    pixels_q <= input_data;
  end

  assign flat = pixels_q == {8{pixels_q[29:0]}};
  assign segment_shift = first_line_q ? 3'd0 : window_shift;

  // E3 to E5 residual coders
  logic [239:0] chunk_pixels;
  logic [247:0] chunks;
  logic [55:0]  chunk_lengths;
  logic [7:0]   lane_zero;
  logic [23:0]  lane_raw;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    tulip_pred_lane u_pred (
      .above_left  (window[30 * i +: 30]),
      .above       (window[30 * (i + 1) +: 30]),
      .above_right (window[30 * (i + 2) +: 30]),
      .first_line  (first_line_q),
      .prediction  (prediction[30 * i +: 30]),
      .rice_k      (rice_k[12 * i +: 12])
    );

    tulip_enc_coder u_coder (
      .clk_residual (stage_clk[3]),
      .clk_code     (stage_clk[4]),
      .clk_chunk    (stage_clk[5]),
      .pixel        (pixels_q[30 * i +: 30]),
      .prediction   (prediction[30 * i +: 30]),
      .rice_k       (rice_k[12 * i +: 12]),
      .residual_shift (shift_q[3]),
      .chunk_pixel  (chunk_pixels[30 * i +: 30]),
      .chunk        (chunks[31 * i +: 31]),
      .chunk_length (chunk_lengths[7 * i +: 7]),
      .chunk_zero   (lane_zero[i]),
      .chunk_raw    (lane_raw[3 * i +: 3])
    );
  end

  // E6 budget loop and mode
  logic [6:0]   loop_nominal_a_q;
  logic         take;
  logic [7:0]   nominal;
  logic [7:0]   cap;
  logic [7:0]   spend;
  logic [239:0] mode_pixels;
  logic [247:0] mode_chunks;
  logic [4:0]   mode_stride;
  logic [1:0]   mode;
  logic [8:0]   mode_budget;
  logic [8:0]   mode_length;
  logic [23:0]  mode_raw;
  logic [2:0]   mode_shift;

  always_ff @(posedge stage_clk[6]) begin
    if (valid_q[5] && frame_first_q[5]) begin
      loop_nominal_a_q <= 7'(tulip_fbc_pkg::nominal_budget(frame_ratio));
    end
  end

  assign take = valid_q[6] && advance;

  tulip_allocator u_allocator (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (take),
    .line_first  (line_first_q[6]),
    .line_last   (line_last_q[6]),
    .frame_first (frame_first_q[6]),
    .ratio       (frame_ratio),
    .nseg        (frame_nseg),
    .carry_cap   (frame_carry_cap),
    .spend       ({1'b0, spend}),
    .nominal     (nominal),
    .cap         (cap)
  );

  tulip_enc_budget u_budget (
    .clk_loop        (stage_clk[6]),
    .clk_mode        (stage_clk[7]),
    .pixels          (chunk_pixels),
    .chunks          (chunks),
    .chunk_lengths   (chunk_lengths),
    .lane_zero       (lane_zero),
    .raw             (lane_raw),
    .shift           (shift_q[5]),
    .flat            (flat_q[5]),
    .loop_valid      (valid_q[6]),
    .loop_line_first (line_first_q[6]),
    .loop_nominal_a  (loop_nominal_a_q),
    .nominal         (nominal),
    .cap             (cap),
    .spend           (spend),
    .mode_pixels     (mode_pixels),
    .mode_chunks     (mode_chunks),
    .mode_stride     (mode_stride),
    .mode            (mode),
    .mode_budget     (mode_budget),
    .mode_length     (mode_length),
    .mode_raw        (mode_raw),
    .mode_shift      (mode_shift)
  );

  // E7 escape truncation and reconstruction
  logic [239:0] payload;
  logic [247:0] section_chunks;
  logic [4:0]   section_stride;
  logic [1:0]   section_mode;
  logic [8:0]   section_length;
  logic [29:0]  section_pixel;
  logic [2:0]   section_shift;

  tulip_enc_escape u_escape (
    .clk_stage      (stage_clk[8]),
    .pixels         (mode_pixels),
    .chunks         (mode_chunks),
    .stride         (mode_stride),
    .mode           (mode),
    .budget         (mode_budget),
    .length         (mode_length),
    .raw            (mode_raw),
    .shift          (mode_shift),
    .recon          (recon),
    .recon_shift    (recon_shift),
    .payload        (payload),
    .section_chunks (section_chunks),
    .section_stride (section_stride),
    .section_mode   (section_mode),
    .section_length (section_length),
    .section_pixel  (section_pixel),
    .section_shift  (section_shift)
  );

  // E8 to E10 merge levels and section assembly
  logic [255:0] section;
  logic [8:0]   packed_length;

  tulip_enc_packer u_packer (
    .clk_pairs      (stage_clk[9]),
    .clk_quads      (stage_clk[10]),
    .clk_section    (stage_clk[11]),
    .chunks         (section_chunks),
    .stride         (section_stride),
    .shift          (section_shift),
    .mode           (section_mode),
    .length         (section_length),
    .pixel          (section_pixel),
    .payload        (payload),
    .section        (section),
    .section_length (packed_length)
  );

  // E11 word assembly into the output FIFO
  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [1:0]   word_marks;
  logic [1:0]   output_marks;

  tulip_enc_words u_words (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_stage           (stage_clk[11]),
    .advance             (advance),
    .section_valid       (valid_q[11]),
    .section_line_first  (line_first_q[11]),
    .section_line_last   (line_last_q[11]),
    .section_frame_first (frame_first_q[11]),
    .section             (section),
    .section_length      (packed_length),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .word_marks          (word_marks),
    .queue_count         (queue_count)
  );

  tulip_cmp_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   (word_data),
    .in_marks  (word_marks),
    .out_valid (enc_cmp_valid),
    .out_ready (enc_cmp_ready),
    .out_data  (enc_cmp_data),
    .out_marks (output_marks),
    .level     (fifo_level)
  );

  assign enc_cmp_sof = output_marks[1];
  assign enc_cmp_eol = output_marks[0];

  coded_stride_fits : assert property (@(posedge clk) disable iff (!rst_n) (valid_q[8] && section_mode == tulip_fbc_pkg::MODE_CODED) |-> section_stride <= 5'd30);
  window_in_time : assert property (@(posedge clk) disable iff (!rst_n) (input_valid && advance && !input_frame_first) |-> window_ready);

endmodule
