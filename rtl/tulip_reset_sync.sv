module tulip_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both pass the two stages, so the synchronized reset changes only just after a
  // clock edge. Plain flops, so both stages go on the scan chains.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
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
