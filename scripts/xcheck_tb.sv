module xcheck_tb;

  localparam real CORE_PERIOD = 1.0667;
  localparam real RING_PERIOD = 10.0;
  localparam int SEGMENTS = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic enc_pix_valid = 1'b0;
  logic enc_pix_sof = 1'b0;
  logic enc_pix_eol = 1'b0;
  logic [239:0] enc_pix_data = '0;
  logic dec_pix_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire enc_pix_ready;
  wire enc_cmp_valid;
  wire enc_cmp_sof;
  wire enc_cmp_eol;
  wire [127:0] enc_cmp_data;
  wire dec_cmp_ready;
  wire dec_pix_valid;
  wire dec_pix_sof;
  wire dec_pix_eol;
  wire [239:0] dec_pix_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [16:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // the encoder's words loop back into the decoder
  tulip_fbc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .enc_pix_valid(enc_pix_valid),
    .enc_pix_ready(enc_pix_ready),
    .enc_pix_sof(enc_pix_sof),
    .enc_pix_eol(enc_pix_eol),
    .enc_pix_data(enc_pix_data),
    .enc_cmp_valid(enc_cmp_valid),
    .enc_cmp_ready(dec_cmp_ready),
    .enc_cmp_sof(enc_cmp_sof),
    .enc_cmp_eol(enc_cmp_eol),
    .enc_cmp_data(enc_cmp_data),
    .dec_cmp_valid(enc_cmp_valid),
    .dec_cmp_ready(dec_cmp_ready),
    .dec_cmp_sof(enc_cmp_sof),
    .dec_cmp_eol(enc_cmp_eol),
    .dec_cmp_data(enc_cmp_data),
    .dec_pix_valid(dec_pix_valid),
    .dec_pix_ready(dec_pix_ready),
    .dec_pix_sof(dec_pix_sof),
    .dec_pix_eol(dec_pix_eol),
    .dec_pix_data(dec_pix_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // control outputs
  localparam int CORE_OUTPUTS = 8;
  localparam string NAMES [CORE_OUTPUTS + 1] = '{"enc_pix_ready", "enc_cmp_valid", "enc_cmp_sof", "enc_cmp_eol",
    "dec_cmp_ready", "dec_pix_valid", "dec_pix_sof", "dec_pix_eol", "ring_out_valid"};
  wire [CORE_OUTPUTS-1:0] core_outputs = {dec_pix_eol, dec_pix_sof, dec_pix_valid, dec_cmp_ready, enc_cmp_eol,
    enc_cmp_sof, enc_cmp_valid, enc_pix_ready};

  int unknown [CORE_OUTPUTS + 1];
  real first_unknown [CORE_OUTPUTS + 1];
  int core_samples = 0;
  int data_unknown = 0;
  int ring_samples = 0;
  bit core_armed = 0;
  bit ring_armed = 0;

  // Ready and valid fall just after the second rising edge that samples a reset, and every other control
  // register is cleared at the third, so sampling starts at the third falling edge of each clock after the
  // first assertion and never stops.
  initial begin
    repeat (3) @(negedge core_clk);
    core_armed = 1;
  end

  initial begin
    repeat (3) @(negedge ring_clk);
    ring_armed = 1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      data_unknown += $isunknown({enc_cmp_data, dec_pix_data});
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          if (!unknown[index]) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        if (!unknown[CORE_OUTPUTS]) first_unknown[CORE_OUTPUTS] = $realtime;
        unknown[CORE_OUTPUTS]++;
      end
    end
  end

  // pixel source and scanout sink, driven while core_clk is low
  int segments_in = 0;
  int segments_out = 0;
  int words = 0;
  int column = 0;
  int line = 0;
  bit source_ready = 0;
  bit sink_ready = 0;
  bit word_offered = 0;
  bit word_ready = 0;
  bit traffic = 0;

  always @(negedge core_clk) begin
    if (enc_pix_valid && source_ready) begin
      segments_in++;
      column = column + 1 == SEGMENTS ? 0 : column + 1;
      line += column == 0;
      enc_pix_valid = 1'b0;
    end
    if (dec_pix_ready && sink_ready) begin
      segments_out++;
    end
    if (word_offered && word_ready) begin
      words++;
    end
    if (!core_rst_n) begin
      column = 0;
      line = 0;
      enc_pix_valid = 1'b0;
    end
    if (traffic && !enc_pix_valid && $urandom_range(3) != 0) begin
      enc_pix_valid = 1'b1;
      enc_pix_sof = column == 0 && line % 4 == 0;
      enc_pix_eol = column == SEGMENTS - 1;
      for (int part = 0; part < 8; part++) begin
        enc_pix_data[30 * part +: 30] = $urandom;
      end
    end
    dec_pix_ready = traffic && $urandom_range(4) != 0;
    source_ready = enc_pix_ready === 1'b1;
    sink_ready = dec_pix_valid === 1'b1;
    word_offered = enc_cmp_valid === 1'b1;
    word_ready = dec_cmp_ready === 1'b1;
  end

  // ring packets: a header after an idle cycle, then the data beat
  int ring_beats = 0;

  always @(posedge ring_clk) begin
    ring_beats += ring_out_valid === 1'b1;
  end

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'd0, 1'b1, 1'b0, 2'd0, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
  endtask

  initial begin
    #(5 * RING_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_write(8'h01, 16'd1);
    ring_write(8'h02, SEGMENTS);
    ring_write(8'h03, 16'd64);
    ring_write(8'h08, 16'd3);
    traffic = 1;
    repeat (400) @(negedge core_clk);

    // a core reset in mid-traffic, and a ring reset with a write behind it
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_write(8'h02, SEGMENTS);
    ring_write(8'h08, 16'd3);
    repeat (200) @(negedge core_clk);

    for (int index = 0; index <= CORE_OUTPUTS; index++) begin
      if (unknown[index]) begin
        $display("output %s unknown in %0d samples, first at %.1f ns", NAMES[index], unknown[index],
                 first_unknown[index]);
      end else begin
        $display("output %s known in every sample", NAMES[index]);
      end
    end
    $display("samples core %0d ring %0d data_unknown %0d", core_samples, ring_samples, data_unknown);
    $display("traffic segments_in %0d words %0d segments_out %0d ring_beats %0d", segments_in, words,
             segments_out, ring_beats);
    $finish;
  end

endmodule
