module tulip_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  ring_enc_ratio,
  input  logic [8:0]  ring_enc_nseg,
  input  logic [7:0]  ring_enc_carry_cap,
  input  logic [1:0]  ring_dec_ratio,
  input  logic [8:0]  ring_dec_nseg,
  input  logic [7:0]  ring_dec_carry_cap,
  input  logic        ring_config_armed,
  output logic [6:0]  ring_status_flags,
  output logic [15:0] ring_enc_frames,
  output logic [15:0] ring_dec_frames,
  output logic        enc_cfg_loaded,
  output logic [1:0]  enc_cfg_ratio,
  output logic [8:0]  enc_cfg_nseg,
  output logic [7:0]  enc_cfg_carry_cap,
  output logic        dec_cfg_loaded,
  output logic [1:0]  dec_cfg_ratio,
  output logic [8:0]  dec_cfg_nseg,
  output logic [7:0]  dec_cfg_carry_cap,
  input  logic        enc_frame_start,
  input  logic [2:0]  enc_frame_flags,
  input  logic        dec_frame_start,
  input  logic [3:0]  dec_frame_flags
);

  // configuration, ring side
  logic config_toggle;
  logic config_pending;
  logic [37:0] config_hold;
  logic config_ack;
  logic request_seen;
  logic config_idle;
  logic config_post;

  // configuration, core side
  logic config_toggle_synced;
  logic config_seen;
  logic config_take;
  logic config_request;

  // status, core side
  logic status_link_rst_n;
  logic status_restart;
  logic [2:0] enc_flags;
  logic [3:0] dec_flags;
  logic [15:0] enc_count;
  logic [15:0] dec_count;
  logic status_dirty;
  logic status_toggle;
  logic [38:0] status_hold;
  logic status_ack;
  logic status_idle;
  logic status_post;

  // status, ring side
  logic status_toggle_synced;
  logic status_seen;
  logic status_take;

  // A post loads the held word and flips the toggle on the same edge, and only
  // once the other side has acknowledged the previous toggle, so the held word
  // never changes while the other side may be taking it. Only a ring reset
  // resets a toggle: it returns the configuration toggle to 0, which at most
  // hands the core the last posted word again, and, seen on core_clk, clears
  // the status post and its held word, whose toggle the ring domain follows
  // while in reset. A core reset leaves both crossings alone.

  tulip_sync u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_seen),
    .q   (config_ack)
  );

  tulip_sync u_request_sync (
    .clk (ring_clk),
    .d   (config_request),
    .q   (request_seen)
  );

  assign config_idle = config_toggle == config_ack;
  assign config_post = ring_rst_n && config_idle && (config_pending || request_seen);

  // A ring reset posts nothing, so the core keeps the configurations that it holds. The toggle still returns
  // to 0, which at most hands over the held word again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_toggle <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      if (config_post) begin
        config_toggle <= !config_toggle;
      end
      config_pending <= ring_config_armed || (config_pending && !config_post);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_post) begin
      config_hold <= {ring_dec_ratio, ring_dec_nseg, ring_dec_carry_cap,
                      ring_enc_ratio, ring_enc_nseg, ring_enc_carry_cap};
    end
  end

  tulip_sync u_config_toggle_sync (
    .clk (core_clk),
    .d   (config_toggle),
    .q   (config_toggle_synced)
  );

  // a toggle change in core reset is acknowledged but not taken
  assign config_take = core_rst_n && config_toggle_synced != config_seen;

  always_ff @(posedge core_clk) begin
    config_seen <= config_toggle_synced;
  end

  // one configuration for each half
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_request <= 1'b1;
      enc_cfg_loaded <= 1'b0;
      enc_cfg_ratio <= 2'd0;
      enc_cfg_nseg <= 9'd256;
      enc_cfg_carry_cap <= 8'd128;
      dec_cfg_loaded <= 1'b0;
      dec_cfg_ratio <= 2'd0;
      dec_cfg_nseg <= 9'd256;
      dec_cfg_carry_cap <= 8'd128;
    end else if (config_take) begin
      config_request <= 1'b0;
      enc_cfg_loaded <= 1'b1;
      {enc_cfg_ratio, enc_cfg_nseg, enc_cfg_carry_cap} <= config_hold[18:0];
      dec_cfg_loaded <= 1'b1;
      {dec_cfg_ratio, dec_cfg_nseg, dec_cfg_carry_cap} <= config_hold[37:19];
    end
  end

  // status snapshot, core side
  // A core reset keeps the snapshot and any post of it, and marks the counts
  // for a restart: the first start of frame after it counts 1 and clears the
  // other half's part.
  logic frame_start;

  assign frame_start = core_rst_n && (enc_frame_start || dec_frame_start);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_restart <= 1'b1;
    end else if (frame_start) begin
      status_restart <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      if (enc_frame_start) begin
        enc_flags <= enc_frame_flags;
        enc_count <= (status_restart ? 16'd0 : enc_count) + 16'd1;
      end else if (status_restart) begin
        enc_flags <= 3'd0;
        enc_count <= 16'd0;
      end
      if (dec_frame_start) begin
        dec_flags <= dec_frame_flags;
        dec_count <= (status_restart ? 16'd0 : dec_count) + 16'd1;
      end else if (status_restart) begin
        dec_flags <= 4'd0;
        dec_count <= 16'd0;
      end
    end
  end

  tulip_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (status_link_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!status_link_rst_n) begin
      status_dirty <= 1'b0;
    end else begin
      status_dirty <= frame_start || (status_dirty && !status_post);
    end
  end

  tulip_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_seen),
    .q   (status_ack)
  );

  assign status_idle = status_toggle == status_ack;
  assign status_post = status_link_rst_n && status_idle && status_dirty;

  always_ff @(posedge core_clk) begin
    if (!status_link_rst_n) begin
      status_toggle <= 1'b0;
      status_hold <= '0;
    end else if (status_post) begin
      status_toggle <= !status_toggle;
      status_hold <= {dec_flags, enc_flags, dec_count, enc_count};
    end
  end

  // status snapshot, ring side
  tulip_sync u_status_toggle_sync (
    .clk (ring_clk),
    .d   (status_toggle),
    .q   (status_toggle_synced)
  );

  assign status_take = ring_rst_n && status_toggle_synced != status_seen;

  always_ff @(posedge ring_clk) begin
    status_seen <= status_toggle_synced;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_status_flags <= 7'd0;
      ring_enc_frames <= 16'd0;
      ring_dec_frames <= 16'd0;
    end else if (status_take) begin
      {ring_status_flags, ring_dec_frames, ring_enc_frames} <= status_hold;
    end
  end

  // held words stay still while their toggle is in flight
  config_hold_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                                       !config_idle |=> $stable(config_hold));
  status_hold_stable: assert property (@(posedge core_clk) disable iff (!status_link_rst_n)
                                       !status_idle |=> $stable(status_hold));

endmodule
