module tulip_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic [1:0]  enc_ratio,
  output logic [8:0]  enc_nseg,
  output logic [7:0]  enc_carry_cap,
  output logic [1:0]  dec_ratio,
  output logic [8:0]  dec_nseg,
  output logic [7:0]  dec_carry_cap,
  output logic        config_armed,
  input  logic [6:0]  status_flags,
  input  logic [15:0] enc_frames,
  input  logic [15:0] dec_frames
);

  localparam logic [15:0] BLOCK_ID = 16'h7FBC;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RATIO = 8'h01;
  localparam logic [7:0] ADDRESS_SEGMENTS = 8'h02;
  localparam logic [7:0] ADDRESS_CARRY_CAP = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_ENC_FRAMES = 8'h05;
  localparam logic [7:0] ADDRESS_DEC_FRAMES = 8'h06;
  localparam logic [7:0] ADDRESS_ARM = 8'h08;
  localparam logic [1:0] RATIO_RESET = 2'd0;
  localparam logic [8:0] SEGMENTS_MIN = 9'd16;
  localparam logic [8:0] SEGMENTS_MAX = 9'd256;
  localparam logic [7:0] CARRY_CAP_MAX = 8'd128;

  logic idle_seen;
  logic previous_valid;
  logic after_header;
  logic execute;
  logic execute_write;
  logic [7:0] execute_address;
  logic [15:0] data_reg;
  logic header;
  logic data_beat;
  logic [3:0] hops;
  logic done;
  logic [15:0] header_out;
  logic [15:0] read_value;
  logic write;
  logic arm_write;
  logic [1:0] ratio;
  logic [8:0] nseg;
  logic [7:0] carry_cap;
  logic [8:0] segments_value;
  logic [7:0] carry_cap_value;

  // packet framing
  // After a reset the node may come up inside a packet, so it takes and copies nothing until it has seen an
  // idle cycle. previous_valid counts only beats after that cycle, so the first valid beat is a header.
  assign header = ring_in_valid && !previous_valid && idle_seen;
  assign data_beat = ring_in_valid && after_header;
  assign hops = ring_in_data[15:12];
  assign done = ring_in_data[10];

  always_comb begin
    header_out = ring_in_data;
    if (!done && hops == 4'd0) begin
      header_out[10] = 1'b1;
    end else if (!done) begin
      header_out[15:12] = hops - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      previous_valid <= 1'b0;
      after_header <= 1'b0;
      execute <= 1'b0;
    end else begin
      idle_seen <= idle_seen || !ring_in_valid;
      previous_valid <= ring_in_valid && idle_seen;
      after_header <= header;
      if (header) begin
        execute <= !done && hops == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      execute_write <= ring_in_data[11];
      execute_address <= ring_in_data[7:0];
    end
  end

  // beat copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_reg <= 16'd0;
    end else if (header) begin
      data_reg <= header_out;
    end else if (data_beat && execute && !execute_write) begin
      data_reg <= read_value;
    end else begin
      data_reg <= ring_in_data;
    end
  end

  assign ring_out_valid = previous_valid && rst_n;
  assign ring_out_data = data_reg;

  // staging registers with clamping
  assign write = data_beat && execute && execute_write;

  always_comb begin
    if (ring_in_data < {7'd0, SEGMENTS_MIN}) begin
      segments_value = SEGMENTS_MIN;
    end else if (ring_in_data > {7'd0, SEGMENTS_MAX}) begin
      segments_value = SEGMENTS_MAX;
    end else begin
      segments_value = ring_in_data[8:0];
    end
  end

  assign carry_cap_value = (ring_in_data > {8'd0, CARRY_CAP_MAX}) ? CARRY_CAP_MAX : ring_in_data[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio <= RATIO_RESET;
      nseg <= SEGMENTS_MAX;
      carry_cap <= CARRY_CAP_MAX;
    end else if (write) begin
      case (execute_address)
        ADDRESS_RATIO: ratio <= ring_in_data[1:0];
        ADDRESS_SEGMENTS: nseg <= segments_value;
        ADDRESS_CARRY_CAP: carry_cap <= carry_cap_value;
        default: ;
      endcase
    end
  end

  // armed configurations
  assign arm_write = write && execute_address == ADDRESS_ARM;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_ratio <= RATIO_RESET;
      enc_nseg <= SEGMENTS_MAX;
      enc_carry_cap <= CARRY_CAP_MAX;
    end else if (arm_write && ring_in_data[0]) begin
      enc_ratio <= ratio;
      enc_nseg <= nseg;
      enc_carry_cap <= carry_cap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ratio <= RATIO_RESET;
      dec_nseg <= SEGMENTS_MAX;
      dec_carry_cap <= CARRY_CAP_MAX;
    end else if (arm_write && ring_in_data[1]) begin
      dec_ratio <= ratio;
      dec_nseg <= nseg;
      dec_carry_cap <= carry_cap;
    end
  end

  assign config_armed = arm_write;

  // register reads
  always_comb begin
    case (execute_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_RATIO: read_value = {14'd0, ratio};
      ADDRESS_SEGMENTS: read_value = {7'd0, nseg};
      ADDRESS_CARRY_CAP: read_value = {8'd0, carry_cap};
      ADDRESS_STATUS: read_value = {9'd0, status_flags};
      ADDRESS_ENC_FRAMES: read_value = enc_frames;
      ADDRESS_DEC_FRAMES: read_value = dec_frames;
      default: read_value = 16'd0;
    endcase
  end

endmodule
