module tulip_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // The first stage is the only flop with an asynchronous clear, because the
  // kit's scan flops have none. The second stage is an ordinary scan flop, so
  // the output takes both stages: it falls at once with the first and rises
  // only after the second has sampled it a cycle later.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign rst_out_n = test_mode ? rst_in_n : (first_stage & second_stage);

endmodule
