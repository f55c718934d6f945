module tulip_dec_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_loaded,

  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic         cmp_sof,
  input  logic         cmp_eol,
  input  logic [127:0] cmp_data,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic [1:0]   word_marks,
  input  logic [7:0]   fifo_level
);

  logic       ready_q;
  logic       valid_q;
  logic       accept;
  logic [8:0] committed;

  assign accept = cmp_valid && ready_q;

  // Ready is set only when the FIFO has room for this register's word, the word
  // arriving now and one more, so the register never has to hold a word.
  assign committed = {1'b0, fifo_level} + {8'd0, valid_q} + {8'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= cfg_loaded && committed < 9'd128;
      valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_data <= cmp_data;
      word_marks <= {cmp_sof, cmp_eol};
    end
  end

  assign cmp_ready = ready_q && rst_n;
  assign word_valid = valid_q;

  word_taken : assert property (@(posedge clk) disable iff (!rst_n) valid_q |-> word_ready);

endmodule
