module tulip_fbc (
  input  logic         enc_pix_valid,
  output logic         enc_pix_ready,
  input  logic         enc_pix_sof,
  input  logic         enc_pix_eol,
  input  logic [239:0] enc_pix_data,
  output logic         enc_cmp_valid,
  input  logic         enc_cmp_ready,
  output logic         enc_cmp_sof,
  output logic         enc_cmp_eol,
  output logic [127:0] enc_cmp_data,
  input  logic         dec_cmp_valid,
  output logic         dec_cmp_ready,
  input  logic         dec_cmp_sof,
  input  logic         dec_cmp_eol,
  input  logic [127:0] dec_cmp_data,
  output logic         dec_pix_valid,
  input  logic         dec_pix_ready,
  output logic         dec_pix_sof,
  output logic         dec_pix_eol,
  output logic [239:0] dec_pix_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic core_reset_n;
  logic ring_reset_n;
  logic [1:0] ring_enc_ratio;
  logic [8:0] ring_enc_nseg;
  logic [7:0] ring_enc_carry_cap;
  logic [1:0] ring_dec_ratio;
  logic [8:0] ring_dec_nseg;
  logic [7:0] ring_dec_carry_cap;
  logic ring_config_armed;
  logic [6:0] ring_status_flags;
  logic [15:0] ring_enc_frames;
  logic [15:0] ring_dec_frames;
  logic enc_cfg_loaded;
  logic [1:0] enc_cfg_ratio;
  logic [8:0] enc_cfg_nseg;
  logic [7:0] enc_cfg_carry_cap;
  logic dec_cfg_loaded;
  logic [1:0] dec_cfg_ratio;
  logic [8:0] dec_cfg_nseg;
  logic [7:0] dec_cfg_carry_cap;
  logic enc_frame_start;
  logic [2:0] enc_frame_flags;
  logic dec_frame_start;
  logic [3:0] dec_frame_flags;
  logic unused_scan_in;

  // resets
  tulip_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  tulip_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // register ring
  tulip_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .enc_ratio      (ring_enc_ratio),
    .enc_nseg       (ring_enc_nseg),
    .enc_carry_cap  (ring_enc_carry_cap),
    .dec_ratio      (ring_dec_ratio),
    .dec_nseg       (ring_dec_nseg),
    .dec_carry_cap  (ring_dec_carry_cap),
    .config_armed   (ring_config_armed),
    .status_flags   (ring_status_flags),
    .enc_frames     (ring_enc_frames),
    .dec_frames     (ring_dec_frames)
  );

  tulip_config_sync u_config (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .ring_enc_ratio      (ring_enc_ratio),
    .ring_enc_nseg       (ring_enc_nseg),
    .ring_enc_carry_cap  (ring_enc_carry_cap),
    .ring_dec_ratio      (ring_dec_ratio),
    .ring_dec_nseg       (ring_dec_nseg),
    .ring_dec_carry_cap  (ring_dec_carry_cap),
    .ring_config_armed   (ring_config_armed),
    .ring_status_flags   (ring_status_flags),
    .ring_enc_frames     (ring_enc_frames),
    .ring_dec_frames     (ring_dec_frames),
    .enc_cfg_loaded      (enc_cfg_loaded),
    .enc_cfg_ratio       (enc_cfg_ratio),
    .enc_cfg_nseg        (enc_cfg_nseg),
    .enc_cfg_carry_cap   (enc_cfg_carry_cap),
    .dec_cfg_loaded      (dec_cfg_loaded),
    .dec_cfg_ratio       (dec_cfg_ratio),
    .dec_cfg_nseg        (dec_cfg_nseg),
    .dec_cfg_carry_cap   (dec_cfg_carry_cap),
    .enc_frame_start     (enc_frame_start),
    .enc_frame_flags     (enc_frame_flags),
    .dec_frame_start     (dec_frame_start),
    .dec_frame_flags     (dec_frame_flags)
  );

  // codec halves
  tulip_encoder u_enc (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_loaded    (enc_cfg_loaded),
    .cfg_ratio     (enc_cfg_ratio),
    .cfg_nseg      (enc_cfg_nseg),
    .cfg_carry_cap (enc_cfg_carry_cap),
    .enc_pix_valid (enc_pix_valid),
    .enc_pix_ready (enc_pix_ready),
    .enc_pix_sof   (enc_pix_sof),
    .enc_pix_eol   (enc_pix_eol),
    .enc_pix_data  (enc_pix_data),
    .enc_cmp_valid (enc_cmp_valid),
    .enc_cmp_ready (enc_cmp_ready),
    .enc_cmp_sof   (enc_cmp_sof),
    .enc_cmp_eol   (enc_cmp_eol),
    .enc_cmp_data  (enc_cmp_data),
    .frame_start   (enc_frame_start),
    .frame_flags   (enc_frame_flags)
  );

  tulip_decoder u_dec (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_loaded    (dec_cfg_loaded),
    .cfg_ratio     (dec_cfg_ratio),
    .cfg_nseg      (dec_cfg_nseg),
    .cfg_carry_cap (dec_cfg_carry_cap),
    .dec_cmp_valid (dec_cmp_valid),
    .dec_cmp_ready (dec_cmp_ready),
    .dec_cmp_sof   (dec_cmp_sof),
    .dec_cmp_eol   (dec_cmp_eol),
    .dec_cmp_data  (dec_cmp_data),
    .dec_pix_valid (dec_pix_valid),
    .dec_pix_ready (dec_pix_ready),
    .dec_pix_sof   (dec_pix_sof),
    .dec_pix_eol   (dec_pix_eol),
    .dec_pix_data  (dec_pix_data),
    .frame_start   (dec_frame_start),
    .frame_flags   (dec_frame_flags)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 17'd0;
  assign unused_scan_in = ^scan_in;

endmodule
