module tulip_cmp_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_marks,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_marks,
  output logic [7:0]   level
);

  localparam logic [7:0] DEPTH = 8'd128;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [7:0] held;
  logic ready_reg;
  logic valid_reg;
  logic in_flight;
  logic [1:0] mark_memory [128];
  logic [1:0] flight_marks;
  logic [127:0] read_data;
  logic [1:0] skid_count;
  logic [127:0] skid_data [2];
  logic [1:0] skid_marks [2];
  logic [1:0] occupied;
  logic push;
  logic pop;
  logic read;
  logic out_load;
  logic [7:0] held_kept;
  logic [7:0] held_popped;

  assign push = in_valid && ready_reg;
  assign pop = valid_reg && out_ready;

  // a read is issued while the output and skid registers have room for it
  // whatever the reader does, so that out_ready reaches no pointer or macro pin
  assign occupied = {1'b0, valid_reg} + skid_count + {1'b0, in_flight};
  assign read = (stored != 8'd0) && (occupied <= 2'd2);

  // storage
  tulip_regfile_128x64 u_low (
    .clk           (clk),
    .write         (push),
    .write_address (write_pointer),
    .write_data    (in_data[63:0]),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0])
  );

  tulip_regfile_128x64 u_high (
    .clk           (clk),
    .write         (push),
    .write_address (write_pointer),
    .write_data    (in_data[127:64]),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (push) begin
      mark_memory[write_pointer] <= in_marks;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      flight_marks <= mark_memory[read_pointer];
    end
  end

  // pointers and counts
  // Both outcomes of the reader's handshake are formed ahead, so that
  // out_ready only selects between them.
  assign held_kept = held + {7'd0, push};
  assign held_popped = held + {7'd0, push} - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      held <= 8'd0;
      ready_reg <= 1'b1;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, push};
      read_pointer <= read_pointer + {6'd0, read};
      stored <= stored + {7'd0, push} - {7'd0, read};
      held <= pop ? held_popped : held_kept;
      ready_reg <= pop ? (held_popped < DEPTH) : (held_kept < DEPTH);
      in_flight <= read;
    end
  end

  // skid registers, oldest first
  assign out_load = (pop || !valid_reg) && ((skid_count != 2'd0) || in_flight);

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_count != 2'd0) begin
        skid_data[0] <= skid_data[1];
        skid_marks[0] <= skid_marks[1];
        if (skid_count == 2'd1) begin
          skid_data[0] <= read_data;
          skid_marks[0] <= flight_marks;
        end
      end
    end else if (in_flight) begin
      if (skid_count == 2'd0) begin
        skid_data[0] <= read_data;
        skid_marks[0] <= flight_marks;
      end
    end
    if (in_flight) begin
      if ((skid_count == 2'd1 && !out_load) || (skid_count == 2'd2 && out_load)) begin
        skid_data[1] <= read_data;
        skid_marks[1] <= flight_marks;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, in_flight && !(out_load && skid_count == 2'd0)} - {1'b0, out_load && skid_count != 2'd0};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= (skid_count != 2'd0) ? skid_data[0] : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      out_marks <= 2'b00;
    end else begin
      valid_reg <= out_load || (valid_reg && !out_ready);
      if (out_load) begin
        out_marks <= (skid_count != 2'd0) ? skid_marks[0] : flight_marks;
      end
    end
  end

  assign in_ready = ready_reg && rst_n;
  assign out_valid = valid_reg && rst_n;
  assign level = held;

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && held == DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && held == 8'd0));
  no_read_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !(read && stored == 8'd0));
  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && stored == DEPTH));
  no_collision: assert property (@(posedge clk) disable iff (!rst_n) !(push && read && write_pointer == read_pointer));
  skid_fits: assert property (@(posedge clk) disable iff (!rst_n) !(skid_count == 2'd2 && in_flight && !out_load));
  count_agrees: assert property (@(posedge clk) disable iff (!rst_n)
                                 held == stored + {7'd0, in_flight} + {7'd0, valid_reg} + {6'd0, skid_count});

endmodule
