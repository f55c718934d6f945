module allocator_proof (
  input       clk,
  input       rst_n,
  input       take,
  input       line_first,
  input       line_last,
  input       frame_first,
  input [1:0] ratio,
  input [8:0] nseg,
  input [7:0] carry_cap,
  input [7:0] spend
);

  wire started;
  wire armed;
  wire same_read_data;
  wire same_outputs;
  wire same_pins;
  wire same_state;
  wire same_first_line;
  wire reset_state;

  allocator_miter u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take),
    .line_first      (line_first),
    .line_last       (line_last),
    .frame_first     (frame_first),
    .ratio           (ratio),
    .nseg            (nseg),
    .carry_cap       (carry_cap),
    .spend           (spend),
    .started         (started),
    .armed           (armed),
    .same_read_data  (same_read_data),
    .same_outputs    (same_outputs),
    .same_pins       (same_pins),
    .same_state      (same_state),
    .same_first_line (same_first_line),
    .reset_state     (reset_state)
  );

  // same start state, and one read data for both copies
  always @* begin
    if (!started) begin
      assume (same_state && same_first_line);
    end
    assume (same_read_data);
  end

  // The parser proof shows that the first take after a reset starts a frame.
`ifndef FREE_FIRST_TAKE
  always @* begin
    if (armed && rst_n && take) begin
      assume (frame_first);
    end
  end
`endif

  always @* begin
    assert (same_outputs);
    assert (same_pins);
  end

  // Between a reset and the first take after it the two first_line_q may differ.
`ifndef OUTPUTS_ONLY
  always @* begin
    assert (same_state);
    if (armed) begin
      assert (reset_state);
    end else begin
      assert (same_first_line);
    end
  end
`endif

endmodule
