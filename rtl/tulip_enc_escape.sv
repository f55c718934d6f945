module tulip_enc_escape (
  input  logic         clk_stage,
  input  logic [239:0] pixels,
  input  logic [247:0] chunks,
  input  logic [4:0]   stride,
  input  logic [1:0]   mode,
  input  logic [8:0]   budget,
  input  logic [8:0]   length,
  input  logic [23:0]  raw,
  input  logic [2:0]   shift,
  output logic [239:0] recon,
  output logic [2:0]   recon_shift,
  output logic [239:0] payload,
  output logic [247:0] section_chunks,
  output logic [4:0]   section_stride,
  output logic [1:0]   section_mode,
  output logic [8:0]   section_length,
  output logic [29:0]  section_pixel,
  output logic [2:0]   section_shift
);

  // payload bit 24p + j holds bit 9 - p of sample j while it lies below the budget
  logic [8:0]   payload_bits;
  logic [239:0] keep;
  logic [239:0] planes;
  logic [239:0] truncated;

  assign payload_bits = budget - 9'd2;

  for (genvar n = 0; n < 240; n++) begin : g_keep
    assign keep[n] = 9'(n) < payload_bits;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_component
      localparam int J = 3 * i + c;
      localparam int LOW = 30 * i + 20 - 10 * c;

      for (genvar p = 0; p < 10; p++) begin : g_plane
        assign planes[24 * p + J] = pixels[LOW + 9 - p] && keep[24 * p + J];

        // a dropped range is rebuilt at its middle, its top bit set and the rest clear
        if (p == 0) begin : g_top
          assign truncated[LOW + 9] = keep[J] ? pixels[LOW + 9] : 1'b1;
        end else begin : g_lower
          assign truncated[LOW + 9 - p] = keep[24 * p + J] ? pixels[LOW + 9 - p] : keep[24 * (p - 1) + J];
        end
      end
    end
  end

  // coded samples keep their high bits, escaped samples of a coded section all ten
  logic [239:0] coded;

  for (genvar j = 0; j < 24; j++) begin : g_coded
    assign coded[10 * j +: 10] = raw[j] ? pixels[10 * j +: 10] : tulip_fbc_pkg::coded_reconstruct(pixels[10 * j +: 10], shift);
  end

  // E8 register
  logic [239:0] recon_q;
  logic [239:0] payload_q;
  logic [247:0] chunks_q;
  logic [4:0]   stride_q;
  logic [1:0]   mode_q;
  logic [8:0]   length_q;
  logic [29:0]  pixel_q;
  logic [2:0]   recon_shift_q;
  logic [2:0]   shift_q;

  always_ff @(posedge clk_stage) begin
    case (mode)
      tulip_fbc_pkg::MODE_CODED: recon_q <= coded;
      tulip_fbc_pkg::MODE_ESCAPE: recon_q <= truncated;
      default: recon_q <= pixels;
    endcase
    recon_shift_q <= tulip_fbc_pkg::next_shift(mode, shift, budget);
    shift_q <= shift;
    payload_q <= planes;
    chunks_q <= chunks;
    stride_q <= stride;
    mode_q <= mode;
    length_q <= length;
    pixel_q <= pixels[29:0];
  end

  assign recon = recon_q;
  assign recon_shift = recon_shift_q;
  assign payload = payload_q;
  assign section_chunks = chunks_q;
  assign section_stride = stride_q;
  assign section_mode = mode_q;
  assign section_length = length_q;
  assign section_pixel = pixel_q;
  assign section_shift = shift_q;

endmodule
