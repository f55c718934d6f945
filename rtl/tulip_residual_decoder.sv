module tulip_residual_decoder
  import tulip_fbc_pkg::*;
(
  input  logic        first_clk,
  input  logic        second_clk,
  input  logic [30:0] payload,
  input  logic        direct,
  input  logic [11:0] rice_parameter,
  output logic [29:0] value,
  output logic [2:0]  raw
);

  // ones before the first zero of a code, QMAX when it escapes
  function automatic logic [3:0] leading_ones(input logic [QMAX-1:0] bits);
    leading_ones = 4'(QMAX);
    for (int i = QMAX - 1; i >= 0; i--) begin
      if (!bits[i]) leading_ones = 4'(i);
    end
  endfunction

  function automatic logic [4:0] code_span(input logic [3:0] ones, input logic [3:0] k);
    code_span = (ones == 4'(QMAX)) ? 5'(CODE_BITS) : 5'(ones) + 5'(k) + 5'd1;
  endfunction

  // mapped value q * 2^k + remainder, or the escaped sample
  function automatic logic [9:0] code_value(input logic [CODE_BITS-1:0] bits, input logic [3:0] ones, input logic [3:0] k);
    logic [9:0]           after_zero;
    logic [9:0]           remainder;
    logic [9:0]           quotient;
    if (ones == 4'(QMAX)) begin
      code_value = bits[QMAX +: 10];
    end else begin
      after_zero = 10'(bits >> (ones + 4'd1));
      remainder = after_zero & ((10'd1 << k) - 10'd1);
      quotient = 10'(ones) << k;
      code_value = quotient | remainder;
    end
  endfunction

  // first half, the R code and the length of the G code
  logic [3:0]  ones_r;
  logic [4:0]  span_r;
  logic [29:0] rest_g;
  logic [3:0]  ones_g;

  assign ones_r = leading_ones(payload[QMAX-1:0]);
  assign span_r = code_span(ones_r, rice_parameter[11:8]);
  assign rest_g = 30'(payload >> span_r);
  assign ones_g = leading_ones(rest_g[QMAX-1:0]);

  logic [29:0] rest_q;
  logic [9:0]  value_r_q;
  logic        raw_r_q;
  logic [3:0]  ones_g_q;
  logic [4:0]  span_g_q;
  logic [7:0]  rice_k_q;
  logic        direct_q;

  always_ff @(posedge first_clk) begin
    rest_q <= direct ? payload[29:0] : rest_g;
    value_r_q <= code_value(payload[CODE_BITS-1:0], ones_r, rice_parameter[11:8]);
    raw_r_q <= ones_r == 4'(QMAX);
    ones_g_q <= ones_g;
    span_g_q <= code_span(ones_g, rice_parameter[7:4]);
    rice_k_q <= rice_parameter[7:0];
    direct_q <= direct;
  end

  // second half, the G code and then the B code
  logic [9:0]  value_g;
  logic [CODE_BITS-1:0] rest_b;
  logic [3:0]  ones_b;
  logic [9:0]  value_b;

  assign value_g = code_value(rest_q[CODE_BITS-1:0], ones_g_q, rice_k_q[7:4]);
  assign rest_b = CODE_BITS'(rest_q >> span_g_q);
  assign ones_b = leading_ones(rest_b[QMAX-1:0]);
  assign value_b = code_value(rest_b, ones_b, rice_k_q[3:0]);

  always_ff @(posedge second_clk) begin
    value <= direct_q ? rest_q : {value_r_q, value_g, value_b};
    raw <= direct_q ? 3'b111 : {raw_r_q, ones_g_q == 4'(QMAX), ones_b == 4'(QMAX)};
  end

endmodule
