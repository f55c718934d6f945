module tulip_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RATIO = 8'h01;
  localparam logic [7:0] ADDRESS_SEGMENTS = 8'h02;
  localparam logic [7:0] ADDRESS_CARRY_CAP = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DEC_FRAMES = 8'h06;
  localparam logic [7:0] ADDRESS_ESCAPES = 8'h07;
  localparam logic [7:0] ADDRESS_ARM = 8'h08;

  int errors = 0;
  int arm_writes = 0;
  int packets_executed = 0;
  longint ring_cycle = 0;

  // reference register bank: staging registers and each half's armed configuration
  logic [15:0] ratio = 16'd0;
  logic [15:0] segments = 16'd256;
  logic [15:0] carry_cap = 16'd128;
  logic [15:0] enc_armed [3] = '{16'd0, 16'd256, 16'd128};
  logic [15:0] dec_armed [3] = '{16'd0, 16'd256, 16'd128};

  // the reset synchronizer, two plain stages for assertion and release alike
  bit sync_first = 1;
  bit sync_second = 1;

  // node state, one beat behind the port
  bit idle_seen = 0;
  bit previous_valid = 0;
  bit data_next = 0;
  bit execute = 0;
  bit execute_write = 0;
  logic [7:0] execute_address = '0;

  // what ring_out must show at the next edge
  bit expected_valid = 0;
  logic [15:0] expected_data = '0;
  bit expected_read = 0;
  bit expected_any_data = 0;

  logic [15:0] read_value = '0;
  int reads_seen = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // nothing is judged before the first reset has reached the node, and edges only once the bench says so
  bit judging = 0;
  bit judge_edges = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR ring at ring cycle %0d: %s", ring_cycle, message);
  endtask

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      ADDRESS_ID: return 16'h7FBC;
      ADDRESS_RATIO: return ratio;
      ADDRESS_SEGMENTS: return segments;
      ADDRESS_CARRY_CAP: return carry_cap;
      ADDRESS_ESCAPES: return 16'd0;
      default: return 16'd0;
    endcase
  endfunction

  // values of 512 and above are never written, because the field width and the clamp disagree there
  task automatic store(input logic [7:0] address, input logic [15:0] value);
    case (address)
      ADDRESS_RATIO: ratio = {14'd0, value[1:0]};
      ADDRESS_SEGMENTS: begin
        if (value[8:0] < 9'd16) segments = 16'd16;
        else if (value[8:0] > 9'd256) segments = 16'd256;
        else segments = {7'd0, value[8:0]};
      end
      ADDRESS_CARRY_CAP: carry_cap = (value[7:0] > 8'd128) ? 16'd128 : {8'd0, value[7:0]};
      ADDRESS_ARM: begin
        if (value[0]) enc_armed = '{ratio, segments, carry_cap};
        if (value[1]) dec_armed = '{ratio, segments, carry_cap};
        arm_writes++;
      end
      default: ;
    endcase
  endtask

  task automatic reset_bank();
    ratio = 16'd0;
    segments = 16'd256;
    carry_cap = 16'd128;
    enc_armed = '{16'd0, 16'd256, 16'd128};
    dec_armed = '{16'd0, 16'd256, 16'd128};
  endtask

  // ring_out_valid changes only just after a rising edge of ring_clk
  realtime edge_time = -1.0;

  always @(posedge ring_clk) edge_time = $realtime;

  always @(ring_out_valid) begin
    if (judge_edges && $realtime != edge_time) report($sformatf("ring_out_valid became %b at %.3f ns, not at a ring_clk edge", ring_out_valid, $realtime));
  end

  always @(posedge ring_clk) begin
    bit in_reset;
    ring_cycle++;

    // output against the expectation of the last edge
    if (!judging) begin
      expected_valid = 0;
    end else if (ring_out_valid !== expected_valid) begin
      report($sformatf("ring_out_valid %b, expected %b%s", ring_out_valid, expected_valid, sync_second ? "" : " while the synchronized reset is low"));
    end else if (expected_valid && !expected_any_data && ring_out_data !== expected_data) begin
      report($sformatf("ring_out_data %04h, expected %04h", ring_out_data, expected_data));
    end
    if (expected_read && expected_valid && ring_out_valid === 1'b1) begin
      read_value = ring_out_data;
      reads_seen++;
    end

    // the node is reset at every edge at which the second stage is low: E2 on, and the first two edges after release
    in_reset = !sync_second;
    sync_second = sync_first;
    sync_first = ring_rst_n;

    // next output from this edge's input
    expected_valid = 0;
    expected_read = 0;
    expected_any_data = 0;
    if (in_reset) begin
      judging = 1;
      reset_bank();
      idle_seen = 0;
      previous_valid = 0;
      data_next = 0;
      execute = 0;
    end else if (!idle_seen) begin
      // after a reset nothing is taken or copied until an idle cycle
      if (!ring_in_valid) idle_seen = 1;
    end else if (ring_in_valid) begin
      expected_valid = 1;
      expected_data = ring_in_data;
      if (!previous_valid) begin
        execute = 0;
        if (!ring_in_data[10] && ring_in_data[15:12] == 4'd0) begin
          expected_data[10] = 1'b1;
          execute = 1;
          execute_write = ring_in_data[11];
          execute_address = ring_in_data[7:0];
        end else if (!ring_in_data[10]) begin
          expected_data[15:12] = ring_in_data[15:12] - 4'd1;
        end
        data_next = 1;
      end else if (data_next) begin
        if (execute) begin
          packets_executed++;
          if (execute_write) begin
            store(execute_address, ring_in_data);
          end else begin
            expected_read = 1;
            if (execute_address >= ADDRESS_STATUS && execute_address <= ADDRESS_DEC_FRAMES) expected_any_data = 1;
            else expected_data = register_value(execute_address);
          end
        end
        data_next = 0;
        execute = 0;
      end
      previous_valid = 1;
    end else begin
      previous_valid = 0;
      data_next = 0;
      execute = 0;
    end

    // the output falls just after E1 and stays low until the node runs again
    if (!sync_second) expected_valid = 0;
  end

  // beats are driven one a ring cycle from the next edge on, always followed by an idle cycle
  logic [16:0] beat_queue[$];

  always @(posedge ring_clk) begin
    if (beat_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} <= beat_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  task automatic push(input logic [16:0] beats[$]);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
    beat_queue.push_back('0);
  endtask

  task automatic drain();
    while (beat_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic send(input logic [16:0] beats[$]);
    push(beats);
    drain();
  endtask

  function automatic logic [15:0] header(input bit write, input logic [7:0] address);
    return {4'd0, write, 1'b0, 2'b00, address};
  endfunction

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    int executed;
    executed = packets_executed;
    send('{{1'b1, header(1'b1, address)}, {1'b1, value}});
    if (packets_executed != executed + 1) report($sformatf("write of %02h was not executed", address));
  endtask

  // ARM bit 0 takes the staging registers into the encoder's configuration, bit 1 into the decoder's
  task automatic arm(input logic [1:0] halves);
    write(ADDRESS_ARM, {14'd0, halves});
  endtask

  task automatic stage(input int new_ratio, input int new_segments, input int new_carry_cap);
    write(ADDRESS_RATIO, 16'(new_ratio));
    write(ADDRESS_SEGMENTS, 16'(new_segments));
    write(ADDRESS_CARRY_CAP, 16'(new_carry_cap));
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    int seen;
    seen = reads_seen;
    send('{{1'b1, header(1'b0, address)}, {1'b1, 16'h0000}});
    if (reads_seen != seen + 1) report($sformatf("read of %02h returned no data beat", address));
    value = read_value;
  endtask

endmodule
