module tulip_pred_lane (
  input  logic [29:0] above_left,
  input  logic [29:0] above,
  input  logic [29:0] above_right,
  input  logic        first_line,
  output logic [29:0] prediction,
  output logic [11:0] rice_k
);

  // components in pixel order, R in the top bits
  for (genvar c = 0; c < 3; c++) begin : g_component
    localparam int LOW = 20 - 10 * c;
    localparam int K_LOW = 8 - 4 * c;

    logic [9:0] left_sample;
    logic [9:0] above_sample;
    logic [9:0] right_sample;
    logic [9:0] edge_prediction;
    logic [3:0] edge_k;

    assign left_sample = above_left[LOW +: 10];
    assign above_sample = above[LOW +: 10];
    assign right_sample = above_right[LOW +: 10];

    assign edge_prediction = tulip_fbc_pkg::predict(left_sample, above_sample, right_sample);
    assign edge_k = tulip_fbc_pkg::rice_k(left_sample, above_sample, right_sample);

    assign prediction[LOW +: 10] = first_line ? 10'(tulip_fbc_pkg::FIRST_LINE_PREDICTION) : edge_prediction;
    assign rice_k[K_LOW +: 4] = first_line ? 4'(tulip_fbc_pkg::FIRST_LINE_K) : edge_k;
  end

endmodule
