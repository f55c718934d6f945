module tulip_dec_reconstruct
  import tulip_fbc_pkg::*;
(
  input  logic [239:0] prediction,
  input  logic [2:0]   shift,
  input  logic [239:0] value,
  input  logic [23:0]  raw,
  output logic [239:0] pixels
);

  // raw samples pass, coded ones add the unfolded residual at the section's shift to the prediction
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      if (raw[j]) begin
        pixels[10 * j +: 10] = value[10 * j +: 10];
      end else begin
        pixels[10 * j +: 10] = unmap_residual(value[10 * j +: 10], prediction[10 * j +: 10], shift);
      end
    end
  end

endmodule
