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

  int errors = 0;
  int config_writes = 0;
  int packets_executed = 0;
  int edges_after_release = 0;
  longint ring_cycle = 0;

  // reference register bank
  logic [15:0] ratio = 16'd0;
  logic [15:0] segments = 16'd256;
  logic [15:0] carry_cap = 16'd128;

  // node state, one beat behind the port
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

  // nothing is judged before the first reset
  bit armed = 0;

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
      ADDRESS_RATIO: begin
        ratio = {14'd0, value[1:0]};
        config_writes++;
      end
      ADDRESS_SEGMENTS: begin
        if (value[8:0] < 9'd16) segments = 16'd16;
        else if (value[8:0] > 9'd256) segments = 16'd256;
        else segments = {7'd0, value[8:0]};
        config_writes++;
      end
      ADDRESS_CARRY_CAP: begin
        carry_cap = (value[7:0] > 8'd128) ? 16'd128 : {8'd0, value[7:0]};
        config_writes++;
      end
      default: ;
    endcase
  endtask

  // ring_rst_n takes the outputs down at once
  always @(negedge ring_rst_n) begin
    armed = 1;
    #0.1;
    if (ring_out_valid !== 1'b0) report("ring_out_valid still high after ring_rst_n fell");
  end

  always @(posedge ring_clk) begin
    ring_cycle++;

    // output against the expectation of the last edge
    if (!ring_rst_n) expected_valid = 0;
    if (!armed) begin
      expected_valid = 0;
    end else if (ring_out_valid !== expected_valid) begin
      report($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
    end else if (expected_valid && !expected_any_data && ring_out_data !== expected_data) begin
      report($sformatf("ring_out_data %04h, expected %04h", ring_out_data, expected_data));
    end
    if (expected_read && expected_valid && ring_out_valid === 1'b1) begin
      read_value = ring_out_data;
      reads_seen++;
    end

    // next output from this edge's input
    expected_valid = 0;
    expected_read = 0;
    expected_any_data = 0;
    if (!ring_rst_n) begin
      edges_after_release = 0;
      config_writes = 0;
      ratio = 16'd0;
      segments = 16'd256;
      carry_cap = 16'd128;
      previous_valid = 0;
      data_next = 0;
      execute = 0;
    end else begin
      if (edges_after_release < 1000) edges_after_release++;
      if (edges_after_release <= 2) begin
        previous_valid = 0;
        data_next = 0;
        execute = 0;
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
    end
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

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    int seen;
    seen = reads_seen;
    send('{{1'b1, header(1'b0, address)}, {1'b1, 16'h0000}});
    if (reads_seen != seen + 1) report($sformatf("read of %02h returned no data beat", address));
    value = read_value;
  endtask

endmodule
