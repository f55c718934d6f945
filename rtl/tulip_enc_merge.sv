module tulip_enc_merge #(
  parameter int FIELDS = 8,
  parameter int WIDTH = 31,
  parameter int LEVEL = 1
) (
  input  logic [FIELDS * WIDTH - 1:0]  fields,
  input  logic [4:0]                   stride,
  output logic [FIELDS * WIDTH - 1:0]  merged
);

  localparam int SHIFT_BITS = 5 + LEVEL - 1;

  // each field is at most stride << (LEVEL - 1) bits long and zero above
  logic [SHIFT_BITS - 1:0] shift;

  assign shift = SHIFT_BITS'(stride) << (LEVEL - 1);

  for (genvar j = 0; j < FIELDS / 2; j++) begin : g_pair
    logic [2 * WIDTH - 1:0] low;
    logic [2 * WIDTH - 1:0] high;

    assign low = (2 * WIDTH)'(fields[2 * j * WIDTH +: WIDTH]);
    assign high = (2 * WIDTH)'(fields[(2 * j + 1) * WIDTH +: WIDTH]);
    assign merged[2 * j * WIDTH +: 2 * WIDTH] = low | (high << shift);
  end

endmodule
