package tulip_fbc_pkg;

  // sizing
  localparam int QMAX = 8;
  localparam int LANES = 8;
  localparam int PIXEL_BITS = 30;
  localparam int SEGMENT_BITS = LANES * PIXEL_BITS;
  localparam int WORD_BITS = 128;
  localparam int CODE_BITS = QMAX + 10;
  localparam int CHUNK_BITS = 3 * CODE_BITS;
  localparam int MAX_STRIDE = 31;
  localparam int CODED_HEADER_BITS = 10;
  localparam int MAX_SHIFT = 7;

  // rate allocation
  localparam int EDGE_THRESHOLD = 16;
  localparam int FIRST_LINE_PREDICTION = 512;
  localparam int FIRST_LINE_K = 7;
  localparam int LEAST_NOMINAL = 32;
  localparam int NOMINAL_CEILING = 128;
  localparam int CARRY_CAP_LIMIT = 128;
  localparam int SCALE_LIMIT = 32767;

  // section modes
  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_FLAT = 2'd1;
  localparam logic [1:0] MODE_CODED = 2'd2;
  localparam logic [1:0] MODE_ESCAPE = 2'd3;

  function automatic logic [7:0] nominal_budget(input logic [1:0] ratio);
    case (ratio)
      2'd0: nominal_budget = 8'd120;
      2'd1: nominal_budget = 8'd80;
      default: nominal_budget = 8'd60;
    endcase
  endfunction

  function automatic logic [9:0] abs_diff(input logic [9:0] a, input logic [9:0] b);
    abs_diff = (a > b) ? (a - b) : (b - a);
  endfunction

  function automatic logic [9:0] predict(input logic [9:0] c, input logic [9:0] b, input logic [9:0] d);
    logic [9:0] g1;
    logic [9:0] g2;
    logic [11:0] sum;
    g1 = abs_diff(b, c);
    g2 = abs_diff(d, b);
    if (g1 <= EDGE_THRESHOLD && g2 <= EDGE_THRESHOLD) begin
      sum = {2'b0, c} + {1'b0, b, 1'b0} + {2'b0, d} + 12'd2;
      predict = sum[11:2];
    end else if (g1 <= EDGE_THRESHOLD) begin
      sum = {2'b0, c} + {2'b0, b} + 12'd1;
      predict = sum[10:1];
    end else if (g2 <= EDGE_THRESHOLD) begin
      sum = {2'b0, b} + {2'b0, d} + 12'd1;
      predict = sum[10:1];
    end else begin
      predict = b;
    end
  endfunction

  function automatic logic [3:0] rice_k(input logic [9:0] c, input logic [9:0] b, input logic [9:0] d);
    logic [10:0] activity;
    logic [9:0] half;
    logic [3:0] length;
    activity = {1'b0, abs_diff(b, c)} + {1'b0, abs_diff(d, b)};
    half = activity[10:1];
    length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (half[i]) length = 4'(i + 1);
    end
    rice_k = (length > 4'd9) ? 4'd9 : length;
  endfunction

  // a coded sample is rebuilt at the middle of the low s bits that its code left out
  function automatic logic [9:0] shift_middle(input logic [2:0] s);
    shift_middle = (s == 3'd0) ? 10'd0 : (10'd1 << (s - 3'd1));
  endfunction

  // residual of the samples with their low s bits cleared, shifted down by s and folded
  function automatic logic [9:0] map_residual(input logic [9:0] x, input logic [9:0] p, input logic [2:0] s);
    logic [9:0] keep;
    logic [9:0] d;
    logic [9:0] e;
    keep = ~((10'd1 << s) - 10'd1);
    d = (x & keep) - (p & keep);
    e = 10'($signed(d) >>> s);
    map_residual = e[9] ? ((~e) << 1) | 10'd1 : (e << 1);
  endfunction

  function automatic logic [9:0] unmap_residual(input logic [9:0] v, input logic [9:0] p, input logic [2:0] s);
    logic [9:0] keep;
    logic [9:0] e;
    logic [9:0] sum;
    keep = ~((10'd1 << s) - 10'd1);
    e = v[0] ? ~(v >> 1) : (v >> 1);
    sum = (p & keep) + (e << s);
    unmap_residual = sum | shift_middle(s);
  endfunction

  function automatic logic [9:0] coded_reconstruct(input logic [9:0] x, input logic [2:0] s);
    logic [9:0] keep;
    keep = ~((10'd1 << s) - 10'd1);
    coded_reconstruct = (x & keep) | shift_middle(s);
  endfunction

  function automatic logic [3:0] reduced_k(input logic [3:0] k, input logic [2:0] s);
    reduced_k = (k > 4'(s)) ? k - 4'(s) : 4'd0;
  endfunction

  function automatic logic [4:0] code_length(input logic [9:0] v, input logic [3:0] k);
    logic [9:0] q;
    q = v >> k;
    code_length = (q < QMAX) ? 5'(q + 1 + k) : 5'(CODE_BITS);
  endfunction

  function automatic logic [CODE_BITS-1:0] code_bits(input logic [9:0] x, input logic [9:0] v, input logic [3:0] k);
    logic [9:0] q;
    logic [CODE_BITS-1:0] ones;
    logic [CODE_BITS-1:0] remainder;
    q = v >> k;
    if (q < QMAX) begin
      ones = (CODE_BITS'(1) << q) - CODE_BITS'(1);
      remainder = CODE_BITS'(v & ((10'd1 << k) - 10'd1));
      code_bits = ones | (remainder << (q + 1));
    end else begin
      ones = (CODE_BITS'(1) << QMAX) - CODE_BITS'(1);
      code_bits = ones | (CODE_BITS'(x) << QMAX);
    end
  endfunction

  // escape planes: t planes for every sample and one more for the first r
  function automatic logic [3:0] escape_planes(input logic [8:0] budget);
    logic [8:0] payload;
    payload = budget - 9'd2;
    escape_planes = (payload >= 9'd240) ? 4'd10 : 4'(payload / 24);
  endfunction

  function automatic logic [4:0] escape_extra(input logic [8:0] budget);
    logic [8:0] payload;
    payload = budget - 9'd2;
    escape_extra = (payload >= 9'd240) ? 5'd0 : 5'(payload % 24);
  endfunction

  // shift of the segment below, one less after a coded section and nine less the planes kept after an escape
  function automatic logic [2:0] next_shift(input logic [1:0] mode, input logic [2:0] s, input logic [8:0] budget);
    logic [3:0] planes;
    case (mode)
      MODE_CODED: next_shift = (s == 3'd0) ? 3'd0 : s - 3'd1;
      MODE_ESCAPE: begin
        planes = escape_planes(budget);
        next_shift = (planes <= 4'd2) ? 3'd7 : (planes >= 4'd9) ? 3'd0 : 3'(4'd9 - planes);
      end
      default: next_shift = 3'd0;
    endcase
  endfunction

  function automatic logic [9:0] escape_reconstruct(input logic [9:0] x, input logic [3:0] bits);
    logic [9:0] keep;
    if (bits >= 4'd10) begin
      escape_reconstruct = x;
    end else begin
      keep = ~((10'd1 << (10 - bits)) - 10'd1);
      escape_reconstruct = (x & keep) | (10'd1 << (9 - bits));
    end
  endfunction

endpackage
