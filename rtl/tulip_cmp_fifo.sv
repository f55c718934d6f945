module tulip_cmp_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  logic skid_valid;
  logic [1:0] mark_memory [128];
  logic [1:0] flight_marks;
  logic [127:0] read_data;
  logic [127:0] skid_data;
  logic [1:0] skid_marks;
  logic skid_clk;
  logic push;
  logic pop;
  logic read;
  logic [1:0] staged;
  logic out_load;

  assign push = in_valid && ready_reg;
  assign pop = valid_reg && out_ready;

  // words in the output register and skid register, plus the word arriving
  assign staged = {1'b0, valid_reg} + {1'b0, skid_valid} + {1'b0, in_flight} - {1'b0, pop};

  // a read is issued only when its word will find a free stage register
  assign read = (stored != 8'd0) && (staged <= 2'd1);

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
      held <= held + {7'd0, push} - {7'd0, pop};
      ready_reg <= (held + {7'd0, push} - {7'd0, pop}) < DEPTH;
      in_flight <= read;
    end
  end

  // skid register
  // The skid register takes every word that leaves the macros, so its clock
  // runs only in the cycle after a read. A word that goes straight to the
  // output register leaves a copy here that nothing reads.
  tulip_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_flight),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_marks <= flight_marks;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= valid_reg && ((skid_valid && !pop) || (in_flight && (skid_valid || !pop)));
    end
  end

  // output register
  assign out_load = (pop || !valid_reg) && (skid_valid || in_flight);

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      out_marks <= 2'b00;
    end else begin
      valid_reg <= skid_valid || in_flight || (valid_reg && !out_ready);
      if (out_load) begin
        out_marks <= skid_valid ? skid_marks : flight_marks;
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
  stage_fits: assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && in_flight && !pop));
  count_agrees: assert property (@(posedge clk) disable iff (!rst_n)
                                 held == stored + {7'd0, in_flight} + {7'd0, valid_reg} + {7'd0, skid_valid});

endmodule
