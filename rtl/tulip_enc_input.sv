module tulip_enc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_stage,
  input  logic         cfg_loaded,
  input  logic [1:0]   cfg_ratio,
  input  logic [8:0]   cfg_nseg,
  input  logic [7:0]   cfg_carry_cap,
  input  logic         stall_request,
  input  logic         enc_pix_valid,
  output logic         enc_pix_ready,
  input  logic         enc_pix_sof,
  input  logic         enc_pix_eol,
  input  logic [239:0] enc_pix_data,
  output logic         advance,
  output logic         segment_valid,
  output logic [239:0] segment_data,
  output logic         segment_line_first,
  output logic         segment_line_last,
  output logic         segment_frame_first,
  output logic         segment_first_line,
  output logic [1:0]   frame_ratio,
  output logic [8:0]   frame_nseg,
  output logic [7:0]   frame_carry_cap,
  output logic         frame_start,
  output logic [2:0]   frame_flags
);

  logic       ready_q;
  logic       advance_q;
  logic       spare_q;
  logic       started_q;
  logic [7:0] count_q;
  logic       first_line_q;
  logic [2:0] flags_q;
  logic       valid_q;
  logic       frame_start_q;
  logic [2:0] frame_flags_q;
  logic [1:0] ratio_q;
  logic [8:0] nseg_q;
  logic [7:0] carry_cap_q;

  // markers of the offered segment
  logic       accept;
  logic       line_start;
  logic       new_frame;
  logic       taken;
  logic       dropped;
  logic [8:0] nseg;
  logic       last;
  logic       sof_error;
  logic       eol_error;
  logic       odd_line_end;
  logic       spare;

  assign accept = enc_pix_valid && ready_q;
  assign line_start = count_q == 8'd0;
  assign new_frame = accept && enc_pix_sof && line_start;
  assign taken = accept && (started_q || new_frame);
  assign dropped = accept && !taken;
  assign nseg = new_frame ? cfg_nseg : nseg_q;
  assign last = count_q == 8'(nseg - 9'd1);
  assign sof_error = taken && enc_pix_sof && !line_start;
  assign eol_error = taken && (enc_pix_eol != last);

  // The line buffer needs one spare cycle after every line of odd length, and the pipeline takes it only in a
  // cycle in which it advances: the input stays closed from the odd line's last segment until then.
  assign odd_line_end = taken && last && nseg[0];
  assign spare = odd_line_end || (spare_q && !advance_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      advance_q <= 1'b1;
      spare_q <= 1'b0;
      started_q <= 1'b0;
      count_q <= 8'd0;
      first_line_q <= 1'b0;
      flags_q <= 3'd0;
      valid_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_flags_q <= 3'd0;
      ratio_q <= 2'd0;
      nseg_q <= 9'd256;
      carry_cap_q <= 8'd128;
    end else begin
      ready_q <= cfg_loaded && !stall_request && !spare;
      advance_q <= !stall_request;
      spare_q <= spare;
      frame_start_q <= new_frame;
      if (advance_q) begin
        valid_q <= taken;
      end
      if (new_frame) begin
        started_q <= 1'b1;
        frame_flags_q <= flags_q;
        flags_q <= {1'b0, eol_error, 1'b0};
        ratio_q <= cfg_ratio;
        nseg_q <= cfg_nseg;
        carry_cap_q <= cfg_carry_cap;
      end else begin
        flags_q <= flags_q | {dropped, eol_error, sof_error};
      end
      if (taken && last) begin
        count_q <= 8'd0;
        first_line_q <= 1'b0;
      end else if (taken) begin
        count_q <= count_q + 8'd1;
        first_line_q <= new_frame || first_line_q;
      end
    end
  end

  // input register
  logic [239:0] data_q;
  logic         line_first_q;
  logic         line_last_q;
  logic         frame_first_q;
  logic         segment_first_line_q;

  always_ff @(posedge clk_stage) begin
    data_q <= enc_pix_data;
    line_first_q <= line_start;
    line_last_q <= last;
    frame_first_q <= new_frame;
    segment_first_line_q <= new_frame || first_line_q;
  end

  assign enc_pix_ready = ready_q && rst_n;
  assign advance = advance_q;
  assign segment_valid = valid_q;
  assign segment_data = data_q;
  assign segment_line_first = line_first_q;
  assign segment_line_last = line_last_q;
  assign segment_frame_first = frame_first_q;
  assign segment_first_line = segment_first_line_q;
  assign frame_ratio = ratio_q;
  assign frame_nseg = nseg_q;
  assign frame_carry_cap = carry_cap_q;
  assign frame_start = frame_start_q;
  assign frame_flags = frame_flags_q;

endmodule
