module tulip_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic released;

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

  assign released = first_stage & second_stage;

  // The bypass is a kit cell so that test_mode at 0 blocks the raw reset in
  // the netlist. A synthesized mux may add a consensus term that leaves the
  // raw reset a live path to every register in functional mode.
  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_out_n),
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (!test_mode),
    .B2 (released)
  );

endmodule
