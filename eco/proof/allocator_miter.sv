module allocator_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       take,
  input logic       line_first,
  input logic       line_last,
  input logic       frame_first,
  input logic [1:0] ratio,
  input logic [8:0] nseg,
  input logic [7:0] carry_cap,
  input logic [7:0] spend,
  output logic      started,
  output logic      armed,
  output logic      same_read_data,
  output logic      same_outputs,
  output logic      same_pins,
  output logic      same_state,
  output logic      same_first_line,
  output logic      reset_state
);

  logic [7:0] nominal_original;
  logic [7:0] cap_original;
  logic [7:0] nominal_mutant;
  logic [7:0] cap_mutant;

  tulip_allocator u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (take),
    .line_first  (line_first),
    .line_last   (line_last),
    .frame_first (frame_first),
    .ratio       (ratio),
    .nseg        (nseg),
    .carry_cap   (carry_cap),
    .spend       (spend),
    .nominal     (nominal_original),
    .cap         (cap_original)
  );

  tulip_allocator_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (take),
    .line_first  (line_first),
    .line_last   (line_last),
    .frame_first (frame_first),
    .ratio       (ratio),
    .nseg        (nseg),
    .carry_cap   (carry_cap),
    .spend       (spend),
    .nominal     (nominal_mutant),
    .cap         (cap_mutant)
  );

  // first take after a reset
  // armed is set at every edge with the reset low and cleared by a take outside reset
  logic started_q = 1'b0;
  logic armed_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    if (!rst_n) begin
      armed_q <= 1'b1;
    end else if (take) begin
      armed_q <= 1'b0;
    end
  end

  assign started = started_q;
  assign armed = armed_q;

  // spend memory pins and read data
  assign same_pins = u_original.u_spend_memory.enable == u_mutant.u_spend_memory.enable
    && u_original.u_spend_memory.write == u_mutant.u_spend_memory.write
    && u_original.u_spend_memory.address == u_mutant.u_spend_memory.address
    && u_original.u_spend_memory.write_data == u_mutant.u_spend_memory.write_data;

  assign same_read_data = u_original.u_spend_memory.read_data == u_mutant.u_spend_memory.read_data;

  assign same_outputs = nominal_original == nominal_mutant && cap_original == cap_mutant;

  // every register but first_line_q
  assign same_state = u_original.nominal_a_q == u_mutant.nominal_a_q
    && u_original.carry_cap_q == u_mutant.carry_cap_q
    && u_original.nseg_q == u_mutant.nseg_q
    && u_original.remainder_q == u_mutant.remainder_q
    && u_original.index_q == u_mutant.index_q
    && u_original.line_parity_q == u_mutant.line_parity_q
    && u_original.length_sum_q == u_mutant.length_sum_q
    && u_original.division_phase_q == u_mutant.division_phase_q
    && u_original.divisor_q == u_mutant.divisor_q
    && u_original.triple_q == u_mutant.triple_q
    && u_original.partial_q == u_mutant.partial_q
    && u_original.scale_q == u_mutant.scale_q
    && u_original.pending_write_q == u_mutant.pending_write_q
    && u_original.pending_address_q == u_mutant.pending_address_q
    && u_original.pending_data_q == u_mutant.pending_data_q
    && u_original.held_spend_q == u_mutant.held_spend_q
    && u_original.first_pair_q == u_mutant.first_pair_q
    && u_original.previous_segments_q == u_mutant.previous_segments_q
    && u_original.reads_on_q == u_mutant.reads_on_q
    && u_original.read_word_q == u_mutant.read_word_q
    && u_original.landing_q == u_mutant.landing_q
    && u_original.count_q == u_mutant.count_q
    && u_original.slot_q[0] == u_mutant.slot_q[0]
    && u_original.slot_q[1] == u_mutant.slot_q[1]
    && u_original.slot_q[2] == u_mutant.slot_q[2]
    && u_original.nominal_after_q == u_mutant.nominal_after_q
    && u_original.after_zero_q == u_mutant.after_zero_q
    && u_original.head_zero_q == u_mutant.head_zero_q
    && u_original.next_scaled_q == u_mutant.next_scaled_q
    && u_original.nominal_q == u_mutant.nominal_q
    && u_original.cap_q == u_mutant.cap_q;

  assign same_first_line = u_original.first_line_q == u_mutant.first_line_q;

  // No line has ended since the reset, so neither copy can scale a nominal yet.
  assign reset_state = u_original.previous_segments_q == 9'd0 && u_original.next_scaled_q == 1'b0;

endmodule
