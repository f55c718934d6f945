module tulip_dec_fields
  import tulip_fbc_pkg::*;
(
  input  logic         clk,
  input  logic [257:0] section_bits,
  input  logic [8:0]   section_budget,
  output logic [247:0] lane_payload,
  output logic         lane_direct
);

  logic [1:0] mode;
  logic [4:0] stride;

  assign mode = section_bits[1:0];
  assign stride = section_bits[6:2];

  // escape planes, payload bit 24p + j holding bit 9 - p of sample j below B - 2
  logic [7:0]   payload_length;
  logic [239:0] present;
  logic [239:0] planes;

  assign payload_length = 8'(section_budget - 9'd2);
  assign planes = section_bits[241:2];

  always_comb begin
    for (int i = 0; i < 240; i++) begin
      present[i] = 8'(i) < payload_length;
    end
  end

  // A sample is rebuilt at the middle of its dropped part, with a one below the last plane kept.
  logic [239:0] escaped;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      for (int p = 0; p < 10; p++) begin
        if (p == 0) begin
          escaped[10 * (23 - j) + 9] = planes[j];
        end else begin
          escaped[10 * (23 - j) + 9 - p] = present[24 * p + j] ? planes[24 * p + j] : present[24 * (p - 1) + j];
        end
      end
    end
  end

  // lane fields of a coded section, lane i at bit 10 + i * m
  logic [247:0] fields;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [248:0] shifted [6];

    assign shifted[0] = 249'(section_bits[257:CODED_HEADER_BITS]);

    for (genvar b = 0; b < 5; b++) begin : g_level
      assign shifted[b + 1] = stride[b] ? shifted[b] >> (i << b) : shifted[b];
    end

    assign fields[31 * i +: 31] = shifted[5][30:0];
  end

  // one payload register a lane for the field or the samples
  logic [247:0] payload_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      case (mode)
        MODE_ZERO: payload_next[31 * i +: 31] = 31'd0;
        MODE_FLAT: payload_next[31 * i +: 31] = {1'b0, section_bits[31:2]};
        MODE_CODED: payload_next[31 * i +: 31] = fields[31 * i +: 31];
        default: payload_next[31 * i +: 31] = {1'b0, escaped[240 - 30 * (i + 1) +: 30]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    lane_payload <= payload_next;
    lane_direct <= mode == MODE_FLAT || mode == MODE_ESCAPE;
  end

endmodule
