module tulip_decoder
  import tulip_fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_loaded,
  input  logic [1:0]   cfg_ratio,
  input  logic [8:0]   cfg_nseg,
  input  logic [7:0]   cfg_carry_cap,
  input  logic         dec_cmp_valid,
  output logic         dec_cmp_ready,
  input  logic         dec_cmp_sof,
  input  logic         dec_cmp_eol,
  input  logic [127:0] dec_cmp_data,
  output logic         dec_pix_valid,
  input  logic         dec_pix_ready,
  output logic         dec_pix_sof,
  output logic         dec_pix_eol,
  output logic [239:0] dec_pix_data,
  output logic         frame_start,
  output logic [3:0]   frame_flags
);

  // D1 input register
  logic         input_valid;
  logic         input_ready;
  logic [127:0] input_data;
  logic [1:0]   input_marks;
  logic [7:0]   fifo_level;

  tulip_dec_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_loaded (cfg_loaded),
    .cmp_valid  (dec_cmp_valid),
    .cmp_ready  (dec_cmp_ready),
    .cmp_sof    (dec_cmp_sof),
    .cmp_eol    (dec_cmp_eol),
    .cmp_data   (dec_cmp_data),
    .word_valid (input_valid),
    .word_ready (input_ready),
    .word_data  (input_data),
    .word_marks (input_marks),
    .fifo_level (fifo_level)
  );

  // D2 and D3 in the FIFO
  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [1:0]   word_marks;

  tulip_cmp_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (input_valid),
    .in_ready  (input_ready),
    .in_data   (input_data),
    .in_marks  (input_marks),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data),
    .out_marks (word_marks),
    .level     (fifo_level)
  );

  // stage clocks, all stopped by the registered stall of the output stage
  logic run;
  logic parse_clk;
  logic fields_clk;
  logic first_clk;
  logic second_clk;

  tulip_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  tulip_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  tulip_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  tulip_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // D4 section pointer and budget loops
  logic         take;
  logic         take_line_first;
  logic         take_line_last;
  logic         take_frame_first;
  logic [8:0]   take_spend;
  logic [3:0]   errors;
  logic [7:0]   nominal;
  logic [7:0]   cap;
  logic         request_ready;

  logic         section_valid;
  logic [257:0] section_bits;
  logic [8:0]   section_budget;
  logic         section_line_first;
  logic         section_line_last;
  logic         section_frame_first;
  logic         section_first_line;

  tulip_dec_parser u_parser (
    .clk                 (parse_clk),
    .rst_n               (rst_n),
    .run                 (run),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .word_marks          (word_marks),
    .cfg_ratio           (cfg_ratio),
    .cfg_nseg            (cfg_nseg),
    .nominal             (nominal),
    .cap                 (cap),
    .request_ready       (request_ready),
    .take                (take),
    .take_line_first     (take_line_first),
    .take_line_last      (take_line_last),
    .take_frame_first    (take_frame_first),
    .take_spend          (take_spend),
    .errors              (errors),
    .section_valid       (section_valid),
    .section_bits        (section_bits),
    .section_budget      (section_budget),
    .section_line_first  (section_line_first),
    .section_line_last   (section_line_last),
    .section_frame_first (section_frame_first),
    .section_first_line  (section_first_line)
  );

  tulip_allocator u_allocator (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (take),
    .line_first  (take_line_first),
    .line_last   (take_line_last),
    .frame_first (take_frame_first),
    .ratio       (cfg_ratio),
    .nseg        (cfg_nseg),
    .carry_cap   (cfg_carry_cap),
    .spend       (take_spend),
    .nominal     (nominal),
    .cap         (cap)
  );

  // frame start and the flags of the frame that ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_flags <= 4'd0;
    end else begin
      frame_start <= take && take_frame_first;
      if (take && take_frame_first) begin
        frame_flags <= errors;
      end
    end
  end

  // line buffer, requested as a section leaves D4 and written from the output stage
  logic [299:0] window;
  logic         write;
  logic         write_line_first;
  logic         write_line_last;
  logic         write_frame_first;
  logic [239:0] write_data;

  tulip_line_buffer u_line_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (take),
    .request_line_first  (take_line_first),
    .request_line_last   (take_line_last),
    .request_frame_first (take_frame_first),
    .request_ready       (request_ready),
    .window              (window),
    .window_shift        (),
    .write               (write),
    .write_line_first    (write_line_first),
    .write_line_last     (write_line_last),
    .write_frame_first   (write_frame_first),
    .write_data          (write_data),
    .write_shift         (3'd0)
  );

  // D5 lane fields, escape planes and predictions, with k reduced by the shift of a coded section
  logic [247:0] lane_payload;
  logic         lane_direct;
  logic [239:0] prediction;
  logic [95:0]  rice_parameter;
  logic [2:0]   section_shift;
  logic [2:0]   shift_fields;

  assign section_shift = (section_bits[1:0] == MODE_CODED) ? section_bits[9:7] : 3'd0;

  always_ff @(posedge fields_clk) begin
    shift_fields <= section_shift;
  end

  tulip_dec_fields u_fields (
    .clk            (fields_clk),
    .section_bits   (section_bits),
    .section_budget (section_budget),
    .lane_payload   (lane_payload),
    .lane_direct    (lane_direct)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_predict
    logic [29:0] lane_prediction;
    logic [11:0] lane_k;

    tulip_pred_lane u_pred_lane (
      .above_left  (window[30 * i +: 30]),
      .above       (window[30 * (i + 1) +: 30]),
      .above_right (window[30 * (i + 2) +: 30]),
      .first_line  (section_first_line),
      .prediction  (lane_prediction),
      .rice_k      (lane_k)
    );

    always_ff @(posedge fields_clk) begin
      prediction[30 * i +: 30] <= lane_prediction;
      for (int c = 0; c < 3; c++) begin
        rice_parameter[12 * i + 4 * c +: 4] <= reduced_k(lane_k[4 * c +: 4], section_shift);
      end
    end
  end

  // D6 and D7 residual decode
  logic [239:0] value;
  logic [23:0]  raw;

  for (genvar i = 0; i < LANES; i++) begin : g_decode
    tulip_residual_decoder u_residual_decoder (
      .first_clk  (first_clk),
      .second_clk (second_clk),
      .payload    (lane_payload[31 * i +: 31]),
      .direct     (lane_direct),
      .rice_parameter (rice_parameter[12 * i +: 12]),
      .value      (value[30 * i +: 30]),
      .raw        (raw[3 * i +: 3])
    );
  end

  logic [239:0] prediction_first;
  logic [239:0] prediction_second;
  logic [2:0]   shift_first;
  logic [2:0]   shift_second;

  always_ff @(posedge first_clk) begin
    prediction_first <= prediction;
    shift_first <= shift_fields;
  end

  always_ff @(posedge second_clk) begin
    prediction_second <= prediction_first;
    shift_second <= shift_first;
  end

  // segment flags down the stages
  logic [3:0] flags_fields;
  logic [3:0] flags_first;
  logic [3:0] flags_second;

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      flags_fields <= 4'd0;
    end else begin
      flags_fields <= {section_valid, section_frame_first, section_line_last, section_line_first};
    end
  end

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      flags_first <= 4'd0;
    end else begin
      flags_first <= flags_fields;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      flags_second <= 4'd0;
    end else begin
      flags_second <= flags_first;
    end
  end

  // D8 reconstruction, then the D9 output register
  logic [239:0] pixels;

  tulip_dec_reconstruct u_reconstruct (
    .prediction (prediction_second),
    .shift      (shift_second),
    .value      (value),
    .raw        (raw),
    .pixels     (pixels)
  );

  tulip_dec_output u_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .segment_valid       (flags_second[3]),
    .segment_pixels      (pixels),
    .segment_line_first  (flags_second[0]),
    .segment_line_last   (flags_second[1]),
    .segment_frame_first (flags_second[2]),
    .run                 (run),
    .pix_valid           (dec_pix_valid),
    .pix_ready           (dec_pix_ready),
    .pix_sof             (dec_pix_sof),
    .pix_eol             (dec_pix_eol),
    .pix_data            (dec_pix_data),
    .write               (write),
    .write_line_first    (write_line_first),
    .write_line_last     (write_line_last),
    .write_frame_first   (write_frame_first),
    .write_data          (write_data)
  );

endmodule
