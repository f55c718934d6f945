module tulip_enc_packer (
  input  logic         clk_pairs,
  input  logic         clk_quads,
  input  logic         clk_section,
  input  logic [247:0] chunks,
  input  logic [4:0]   stride,
  input  logic [2:0]   shift,
  input  logic [1:0]   mode,
  input  logic [8:0]   length,
  input  logic [29:0]  pixel,
  input  logic [239:0] payload,
  output logic [255:0] section,
  output logic [8:0]   section_length
);

  // E8 merge level 1, lane pairs
  logic [247:0] pairs;

  tulip_enc_merge #(
    .FIELDS (8),
    .WIDTH  (31),
    .LEVEL  (1)
  ) u_level1 (
    .fields (chunks),
    .stride (stride),
    .merged (pairs)
  );

  logic [247:0] pairs_q;
  logic [4:0]   pairs_stride_q;
  logic [2:0]   pairs_shift_q;
  logic [1:0]   pairs_mode_q;
  logic [8:0]   pairs_length_q;
  logic [29:0]  pairs_pixel_q;
  logic [239:0] pairs_payload_q;

  always_ff @(posedge clk_pairs) begin
    pairs_q <= pairs;
    pairs_stride_q <= stride;
    pairs_shift_q <= shift;
    pairs_mode_q <= mode;
    pairs_length_q <= length;
    pairs_pixel_q <= pixel;
    pairs_payload_q <= payload;
  end

  // E9 merge level 2, lane quads
  logic [247:0] quads;

  tulip_enc_merge #(
    .FIELDS (4),
    .WIDTH  (62),
    .LEVEL  (2)
  ) u_level2 (
    .fields (pairs_q),
    .stride (pairs_stride_q),
    .merged (quads)
  );

  logic [247:0] quads_q;
  logic [4:0]   quads_stride_q;
  logic [2:0]   quads_shift_q;
  logic [1:0]   quads_mode_q;
  logic [8:0]   quads_length_q;
  logic [29:0]  quads_pixel_q;
  logic [239:0] quads_payload_q;

  always_ff @(posedge clk_quads) begin
    quads_q <= quads;
    quads_stride_q <= pairs_stride_q;
    quads_shift_q <= pairs_shift_q;
    quads_mode_q <= pairs_mode_q;
    quads_length_q <= pairs_length_q;
    quads_pixel_q <= pairs_pixel_q;
    quads_payload_q <= pairs_payload_q;
  end

  // E10 merge level 3 and section assembly
  // A coded section fits its budget, so its stride is at most 30 and the lanes
  // fill no more than the 246 bits above the 10-bit header.
  logic [247:0] lanes;
  logic [255:0] assembled;

  tulip_enc_merge #(
    .FIELDS (2),
    .WIDTH  (124),
    .LEVEL  (3)
  ) u_level3 (
    .fields (quads_q),
    .stride (quads_stride_q),
    .merged (lanes)
  );

  always_comb begin
    case (quads_mode_q)
      tulip_fbc_pkg::MODE_ZERO: assembled = 256'(tulip_fbc_pkg::MODE_ZERO);
      tulip_fbc_pkg::MODE_FLAT: assembled = {224'd0, quads_pixel_q, tulip_fbc_pkg::MODE_FLAT};
      tulip_fbc_pkg::MODE_CODED: assembled = {lanes[245:0], quads_shift_q, quads_stride_q, tulip_fbc_pkg::MODE_CODED};
      default: assembled = {14'd0, quads_payload_q, tulip_fbc_pkg::MODE_ESCAPE};
    endcase
  end

  logic [255:0] section_q;
  logic [8:0]   section_length_q;

  always_ff @(posedge clk_section) begin
    section_q <= assembled;
    section_length_q <= quads_length_q;
  end

  assign section = section_q;
  assign section_length = section_length_q;

endmodule
