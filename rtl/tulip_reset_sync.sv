module tulip_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Both stages are cleared at once by the raw reset and released one edge
  // apart. The kit has no scan flop with an asynchronous clear, so these two
  // flops stay off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      second_stage <= 1'b0;
    end else begin
      second_stage <= first_stage;
    end
  end

  // The bypass is a kit cell so that test_mode at 0 blocks the raw reset in
  // the netlist. A synthesized mux may add a consensus term that leaves the
  // raw reset a live path to every register in functional mode.
  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_out_n),
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (!test_mode),
    .B2 (second_stage)
  );

endmodule
