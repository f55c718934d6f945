module tulip_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_line_first,
  input  logic         request_line_last,
  input  logic         request_frame_first,
  output logic         request_ready,
  output logic [299:0] window,
  output logic [2:0]   window_shift,
  input  logic         write,
  input  logic         write_line_first,
  input  logic         write_line_last,
  input  logic         write_frame_first,
  input  logic [239:0] write_data,
  input  logic [2:0]   write_shift
);

  localparam int SLOTS = 3;

  // write side
  logic         write_frame_q;
  logic [1:0]   write_line_q;
  logic         write_parity_q;
  logic [7:0]   write_pairs_q;
  logic [7:0]   previous_pairs_q;
  logic         write_odd_q;
  logic [239:0] held_segment_q;
  logic [2:0]   held_shift_q;

  logic [1:0]   write_line;
  logic         write_parity;
  logic [7:0]   write_pair;
  logic         write_odd;
  logic         pair_done;

  assign write_line = write_frame_first ? 2'd0 : write_line_q;
  assign write_parity = write_frame_first ? 1'b0 : write_parity_q;
  assign write_pair = write_line_first ? 8'd0 : write_pairs_q;
  assign write_odd = write_line_first ? 1'b0 : write_odd_q;
  assign pair_done = write && (write_odd || write_line_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_frame_q <= 1'b0;
      write_line_q <= 2'd0;
      write_parity_q <= 1'b0;
      write_pairs_q <= 8'd0;
      previous_pairs_q <= 8'd0;
      write_odd_q <= 1'b0;
    end else if (write) begin
      write_frame_q <= write_frame_q ^ write_frame_first;
      write_odd_q <= !write_odd;
      if (pair_done && write_line_last) begin
        write_line_q <= write_line + 2'd1;
        write_parity_q <= !write_parity;
        write_pairs_q <= 8'd0;
        previous_pairs_q <= write_pair + 8'd1;
      end else if (pair_done) begin
        write_line_q <= write_line;
        write_parity_q <= write_parity;
        write_pairs_q <= write_pair + 8'd1;
      end else begin
        write_line_q <= write_line;
        write_parity_q <= write_parity;
        write_pairs_q <= write_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && !write_odd) begin
      held_segment_q <= write_data;
      held_shift_q <= write_shift;
    end
  end

  // read side
  logic         read_frame_q;
  logic [1:0]   read_line_q;
  logic         read_parity_q;
  logic [7:0]   read_pair_q;
  logic         landing_q;
  logic [1:0]   count_q;
  // a slot holds the pair's pixels in bits 479 to 0 and the shifts of its even and odd segment above them
  logic [485:0] slot_q [SLOTS];

  logic         restart;
  logic         frames_match;
  logic         line_complete;
  logic         pair_written;
  logic         last_of_line;
  logic         pop;
  logic         land;
  logic [2:0]   occupied;
  logic [1:0]   landing_slot;
  logic         issue;
  logic [1:0]   count_next;
  logic [485:0] read_pair_data;

  assign restart = request && request_frame_first;
  assign frames_match = read_frame_q == write_frame_q;
  assign line_complete = (read_line_q + 2'd1) == write_line_q;
  assign pair_written = frames_match && (line_complete ? (read_pair_q < previous_pairs_q) : (read_line_q == write_line_q && read_pair_q < write_pairs_q));
  assign last_of_line = line_complete && (read_pair_q + 8'd1 == previous_pairs_q);
  assign occupied = 3'(count_q) + 3'(landing_q) - 3'(pop);
  assign issue = pair_written && !pair_done && !restart && occupied < 3'(SLOTS);
  assign land = landing_q && !restart;
  assign count_next = restart ? 2'd0 : 2'(occupied);
  assign landing_slot = count_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_frame_q <= 1'b0;
      read_line_q <= 2'd0;
      read_parity_q <= 1'b0;
      read_pair_q <= 8'd0;
      landing_q <= 1'b0;
      count_q <= 2'd0;
    end else if (restart) begin
      read_frame_q <= !read_frame_q;
      read_line_q <= 2'd0;
      read_parity_q <= 1'b0;
      read_pair_q <= 8'd0;
      landing_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      landing_q <= issue;
      count_q <= count_next;
      if (issue && last_of_line) begin
        read_line_q <= read_line_q + 2'd1;
        read_parity_q <= !read_parity_q;
        read_pair_q <= 8'd0;
      end else if (issue) begin
        read_pair_q <= read_pair_q + 8'd1;
      end
    end
  end

  // read-ahead slots, oldest pair in slot 0
  // With three slots a read can wait a cycle behind a write and still reach its
  // window in time, whatever the stalls on either side.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic landing_here;
    logic [485:0] shifted;

    assign landing_here = land && landing_slot == 2'(i);
    if (i == SLOTS - 1) begin : g_top
      assign shifted = slot_q[i];
    end else begin : g_inner
      assign shifted = pop ? slot_q[i + 1] : slot_q[i];
    end

    always_ff @(posedge clk) begin
      if (landing_here) begin
        slot_q[i] <= read_pair_data;
      end else begin
        slot_q[i] <= shifted;
      end
    end
  end

  // request side
  logic         first_line_q;
  logic         request_odd_q;
  logic         request_ready_q;
  logic [299:0] window_q;
  logic [2:0]   window_shift_q;

  logic         request_first_line;
  logic         request_odd;
  logic [239:0] segment;
  logic [2:0]   segment_shift;
  logic [29:0]  left_pixel;
  logic [29:0]  right_pixel;
  logic         next_first_line;
  logic         next_odd;
  logic [1:0]   next_need;

  assign request_first_line = request_frame_first || first_line_q;
  assign request_odd = request_line_first ? 1'b0 : request_odd_q;
  assign pop = request && !request_first_line && (request_odd || request_line_last);

  assign segment = request_odd ? slot_q[0][479:240] : slot_q[0][239:0];
  assign segment_shift = request_odd ? slot_q[0][485:483] : slot_q[0][482:480];
  assign left_pixel = request_line_first ? segment[29:0] : window_q[269:240];
  assign right_pixel = request_line_last ? segment[239:210] : (request_odd ? slot_q[1][29:0] : slot_q[0][269:240]);

  assign next_first_line = request ? (request_first_line && !request_line_last) : first_line_q;
  assign next_odd = request ? (!request_odd && !request_line_last) : request_odd_q;
  assign next_need = next_odd ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_line_q <= 1'b0;
      request_odd_q <= 1'b0;
      request_ready_q <= 1'b0;
    end else begin
      first_line_q <= next_first_line;
      request_odd_q <= next_odd;
      request_ready_q <= next_first_line || count_next >= next_need;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      window_q <= {right_pixel, segment, left_pixel};
      window_shift_q <= segment_shift;
    end
  end

  assign window = window_q;
  assign window_shift = window_shift_q;
  assign request_ready = request_ready_q;

  // banks, one pair a word, each segment in its own half with its shift above the pixels
  logic         bank_enable;
  logic [7:0]   bank_address;
  logic [255:0] even_half;
  logic [255:0] odd_half;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;

  assign bank_enable = pair_done || issue;
  assign bank_address = pair_done ? {write_parity, write_pair[6:0]} : {read_parity_q, read_pair_q[6:0]};
  assign odd_half = {13'd0, write_shift, write_data};
  assign even_half = write_odd ? {13'd0, held_shift_q, held_segment_q} : odd_half;
  assign bank_write_data = {odd_half, even_half};
  assign read_pair_data = {bank_read_data[498:496], bank_read_data[242:240], bank_read_data[495:256], bank_read_data[239:0]};

  tulip_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (pair_done),
    .address    (bank_address),
    .write_data (bank_write_data[127:0]),
    .read_data  (bank_read_data[127:0])
  );

  tulip_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (pair_done),
    .address    (bank_address),
    .write_data (bank_write_data[255:128]),
    .read_data  (bank_read_data[255:128])
  );

  tulip_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (pair_done),
    .address    (bank_address),
    .write_data (bank_write_data[383:256]),
    .read_data  (bank_read_data[383:256])
  );

  tulip_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (pair_done),
    .address    (bank_address),
    .write_data (bank_write_data[511:384]),
    .read_data  (bank_read_data[511:384])
  );

  // invariants
  logic [1:0] line_distance;
  logic [1:0] request_need;

  assign line_distance = write_line_q - read_line_q;
  assign request_need = (request_odd && !request_line_last) ? 2'd2 : 2'd1;

  read_after_write : assert property (@(posedge clk) disable iff (!rst_n) issue |-> frames_match && (line_complete || (read_line_q == write_line_q && read_pair_q < write_pairs_q)));
  read_line_distance : assert property (@(posedge clk) disable iff (!rst_n) frames_match |-> line_distance <= 2'd1);
  window_present : assert property (@(posedge clk) disable iff (!rst_n) (request && !request_first_line) |-> count_q >= request_need);
  pair_fits_address : assert property (@(posedge clk) disable iff (!rst_n) pair_done |-> !write_pair[7]);

endmodule
