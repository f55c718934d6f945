module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int WINDOW = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  int cycles = 0;

  always #5 clock = ~clock;

  // shift mode: test_mode bypasses the reset synchronizers, and every functional input is held low
  tulip_fbc dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .enc_pix_valid(1'b0),
    .enc_pix_ready(),
    .enc_pix_sof(1'b0),
    .enc_pix_eol(1'b0),
    .enc_pix_data('0),
    .enc_cmp_valid(),
    .enc_cmp_ready(1'b0),
    .enc_cmp_sof(),
    .enc_cmp_eol(),
    .enc_cmp_data(),
    .dec_cmp_valid(1'b0),
    .dec_cmp_ready(),
    .dec_cmp_sof(1'b0),
    .dec_cmp_eol(1'b0),
    .dec_cmp_data('0),
    .dec_pix_valid(),
    .dec_pix_ready(1'b0),
    .dec_pix_sof(),
    .dec_pix_eol(),
    .dec_pix_data(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data()
  );

  // chains from the plusargs
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no parity for chain %0d", chain);
      end
      parity[chain] = value[0];
      cycles = length[chain] + WINDOW > cycles ? length[chain] + WINDOW : cycles;
      first_mismatch[chain] = -1;
    end
  end

  // After n rising edges a chain's output holds the pattern's bit n - length, inverted by an odd parity. Bits
  // are driven and outputs sampled while the clock is low.
  initial begin
    bit [31:0] lfsr [CHAINS];
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edges - length[chain]] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edges;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d parity %0d compared %0d mismatches %0d first %0d", chain, length[chain],
               parity[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] || compared[chain] < WINDOW) begin
        $error("scan shift: chain %0d failed", chain);
      end
    end
    $display("scan shift: %0d edges simulated", cycles);
    $finish;
  end

endmodule
