// Probe for scripts/split_config_periods.py, bound into the testbench for those runs only: it prints each
// core cycle at which the configuration crossing takes a posted configuration into the core domain, with
// the decoder's output position. It names RTL signals, so it runs on the RTL alone.
module split_config_probe;
  always @(posedge tulip_fbc_tb.core_clk) begin
    if (tulip_fbc_tb.dut.u_config.config_take === 1'b1) begin
      $display("probe: configuration taken in the core domain at cycle %0d, decoder out to segment %0d",
               tulip_fbc_tb.cycle, tulip_fbc_tb.expected_segment_position);
    end
  end
endmodule

bind tulip_fbc_tb split_config_probe probe ();
