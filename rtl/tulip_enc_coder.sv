module tulip_enc_coder (
  input  logic        clk_residual,
  input  logic        clk_code,
  input  logic        clk_chunk,
  input  logic [29:0] pixel,
  input  logic [29:0] prediction,
  input  logic [11:0] rice_k,
  input  logic [2:0]  residual_shift,
  output logic [29:0] chunk_pixel,
  output logic [30:0] chunk,
  output logic [6:0]  chunk_length,
  output logic        chunk_zero,
  output logic [2:0]  chunk_raw
);

  localparam int CODE_BITS = tulip_fbc_pkg::CODE_BITS;

  // E3 residual and mapping at the segment's shift, which arrives registered
  logic [29:0] residual_pixel_q;
  logic [29:0] prediction_q;
  logic [11:0] residual_k_q;
  logic [29:0] mapped;
  logic [11:0] reduced_k;
  logic        equal;

  always_ff @(posedge clk_residual) begin
    residual_pixel_q <= pixel;
    prediction_q <= prediction;
    residual_k_q <= rice_k;
  end

  for (genvar c = 0; c < 3; c++) begin : g_map
    assign mapped[10 * c +: 10] = tulip_fbc_pkg::map_residual(residual_pixel_q[10 * c +: 10], prediction_q[10 * c +: 10], residual_shift);
    assign reduced_k[4 * c +: 4] = tulip_fbc_pkg::reduced_k(residual_k_q[4 * c +: 4], residual_shift);
  end

  assign equal = residual_pixel_q == prediction_q;

  // E4 quotient, escape and code of each sample
  logic [29:0] code_pixel_q;
  logic [29:0] mapped_q;
  logic [11:0] code_k_q;
  logic        code_equal_q;
  logic [3 * CODE_BITS - 1:0] code;
  logic [14:0] code_length;
  logic [2:0]  code_raw;

  always_ff @(posedge clk_code) begin
    code_pixel_q <= residual_pixel_q;
    mapped_q <= mapped;
    code_k_q <= reduced_k;
    code_equal_q <= equal;
  end

  for (genvar c = 0; c < 3; c++) begin : g_code
    assign code[CODE_BITS * c +: CODE_BITS] = tulip_fbc_pkg::code_bits(code_pixel_q[10 * c +: 10], mapped_q[10 * c +: 10], code_k_q[4 * c +: 4]);
    assign code_length[5 * c +: 5] = tulip_fbc_pkg::code_length(mapped_q[10 * c +: 10], code_k_q[4 * c +: 4]);
    assign code_raw[c] = (mapped_q[10 * c +: 10] >> code_k_q[4 * c +: 4]) >= 10'(tulip_fbc_pkg::QMAX);
  end

  // E5 lane chunk, R first
  logic [29:0] chunk_pixel_q;
  logic [3 * CODE_BITS - 1:0] code_q;
  logic [14:0] code_length_q;
  logic        zero_q;
  logic [2:0]  raw_q;

  logic [CODE_BITS - 1:0] code_r;
  logic [CODE_BITS - 1:0] code_g;
  logic [CODE_BITS - 1:0] code_b;
  logic [4:0]  length_r;
  logic [4:0]  length_g;
  logic [4:0]  length_b;
  logic [5:0]  offset_b;
  logic [30:0] placed_g;
  logic [30:0] placed_b;

  always_ff @(posedge clk_chunk) begin
    chunk_pixel_q <= code_pixel_q;
    code_q <= code;
    code_length_q <= code_length;
    zero_q <= code_equal_q;
    raw_q <= code_raw;
  end

  assign code_r = code_q[CODE_BITS * 2 +: CODE_BITS];
  assign code_g = code_q[CODE_BITS * 1 +: CODE_BITS];
  assign code_b = code_q[CODE_BITS * 0 +: CODE_BITS];
  assign length_r = code_length_q[10 +: 5];
  assign length_g = code_length_q[5 +: 5];
  assign length_b = code_length_q[0 +: 5];
  assign offset_b = 6'(length_r) + 6'(length_g);

  // a chunk above 31 bits never goes into a coded section, so only its low bits are kept
  assign placed_g = 31'(code_g) << length_r;
  assign placed_b = 31'(code_b) << offset_b;

  assign chunk_pixel = chunk_pixel_q;
  assign chunk = 31'(code_r) | placed_g | placed_b;
  assign chunk_length = 7'(offset_b) + 7'(length_b);
  assign chunk_zero = zero_q;
  assign chunk_raw = raw_q;

endmodule
