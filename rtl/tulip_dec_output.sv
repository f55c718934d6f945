module tulip_dec_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         segment_valid,
  input  logic [239:0] segment_pixels,
  input  logic         segment_line_first,
  input  logic         segment_line_last,
  input  logic         segment_frame_first,

  output logic         run,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic [239:0] pix_data,

  output logic         write,
  output logic         write_line_first,
  output logic         write_line_last,
  output logic         write_frame_first,
  output logic [239:0] write_data
);

  // output register and one skid register, so a registered stall can stop the pipeline
  logic         out_valid;
  logic [239:0] out_pixels;
  logic [2:0]   out_flags;
  logic         skid_valid;
  logic [239:0] skid_pixels;
  logic [2:0]   skid_flags;
  logic         written_from_skid;

  logic         push;
  logic         pop;
  logic         to_output;
  logic         to_skid;
  logic         skid_to_output;
  logic [1:0]   held_next;
  logic [2:0]   segment_flags;

  assign segment_flags = {segment_frame_first, segment_line_last, segment_line_first};
  assign push = run && segment_valid;
  assign pop = out_valid && pix_ready;
  assign skid_to_output = pop && skid_valid;
  assign to_output = push && (!out_valid || (pop && !skid_valid));
  assign to_skid = push && !to_output;
  assign held_next = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (skid_to_output) begin
      out_pixels <= skid_pixels;
    end else if (to_output) begin
      out_pixels <= segment_pixels;
    end
    if (to_skid) begin
      skid_pixels <= segment_pixels;
    end
  end

  // markers are reset so that the ports show no unknown value after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_flags <= 3'd0;
      skid_flags <= 3'd0;
    end else begin
      if (skid_to_output) begin
        out_flags <= skid_flags;
      end else if (to_output) begin
        out_flags <= segment_flags;
      end
      if (to_skid) begin
        skid_flags <= segment_flags;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      run <= 1'b1;
      write <= 1'b0;
      written_from_skid <= 1'b0;
    end else begin
      out_valid <= held_next != 2'd0;
      skid_valid <= held_next == 2'd2;
      run <= held_next != 2'd2;
      write <= push;
      written_from_skid <= to_skid;
    end
  end

  assign pix_valid = out_valid && rst_n;
  assign pix_sof = out_flags[2];
  assign pix_eol = out_flags[1];
  assign pix_data = out_pixels;

  // the line buffer takes each segment in the cycle after it arrives here
  assign write_data = written_from_skid ? skid_pixels : out_pixels;
  assign write_frame_first = written_from_skid ? skid_flags[2] : out_flags[2];
  assign write_line_last = written_from_skid ? skid_flags[1] : out_flags[1];
  assign write_line_first = written_from_skid ? skid_flags[0] : out_flags[0];

  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && skid_valid));

endmodule
