// Reference image verifier: renders, blurs and compares each label line and tracks the print's drift.
module image_verifier
  import image_verifier_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        display_valid,
  output logic        display_ready,
  input  logic [63:0] display_data,
  input  logic        camera_valid,
  output logic        camera_ready,
  input  logic [31:0] camera_data,
  output logic        defect_valid,
  input  logic        defect_ready,
  output logic [31:0] defect_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS

  logic core_reset_n;
  logic ring_reset_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = 16'b0;

  // CONFIGURATION AND STATUS

  logic [6:0]   config_band_count;
  logic [7:0]   config_pixel_threshold;
  logic [8:0]   config_tile_threshold;
  logic [15:0]  config_texture_threshold;
  logic [15:0]  config_sad_margin;
  logic [5:0]   config_min_blocks;
  logic [9:0]   config_max_x_step;
  logic [11:0]  config_max_scale_step;
  logic [13:0]  config_initial_x_offset;
  logic [16:0]  config_initial_scale;
  logic         config_tracker_apply;
  logic         start_request;
  logic         mbist_request;
  logic         ring_in_reset;
  logic [319:0] status_words;

  logic         status_busy;
  logic         status_start_ignored;
  logic [13:0]  status_x_offset;
  logic [7:0]   status_y_offset;
  logic [16:0]  status_scale;
  logic [31:0]  status_fit;
  logic [15:0]  status_overrun_count;
  logic [5:0]   status_overrun_band;
  logic         status_overrun_any;
  logic [15:0]  status_fifo_overflow;
  logic         status_mbist_busy;
  logic         status_mbist_done;
  logic         status_mbist_pass;
  logic [21:0]  status_mbist_fail;
  logic [15:0]  status_line_cycles;
  logic [15:0]  status_search_cycles;

  assign status_words[31:0] = {27'b0, status_start_ignored, status_mbist_pass, status_mbist_done, status_mbist_busy, status_busy};
  assign status_words[63:32] = {{18{status_x_offset[13]}}, status_x_offset};
  assign status_words[95:64] = {{24{status_y_offset[7]}}, status_y_offset};
  assign status_words[127:96] = {15'b0, status_scale};
  assign status_words[159:128] = status_fit;
  assign status_words[191:160] = {status_overrun_any, 9'b0, status_overrun_band, status_overrun_count};
  assign status_words[223:192] = {16'b0, status_fifo_overflow};
  assign status_words[255:224] = {10'b0, status_mbist_fail};
  assign status_words[287:256] = {16'b0, status_line_cycles};
  assign status_words[319:288] = {16'b0, status_search_cycles};

  register_ring u_register_ring (
    .ring_clk                 (ring_clk),
    .ring_reset_n             (ring_reset_n),
    .ring_frame               (ring_frame),
    .ring_in                  (ring_in),
    .ring_out                 (ring_out),
    .clk                      (clk),
    .core_reset_n             (core_reset_n),
    .config_band_count        (config_band_count),
    .config_pixel_threshold   (config_pixel_threshold),
    .config_tile_threshold    (config_tile_threshold),
    .config_texture_threshold (config_texture_threshold),
    .config_sad_margin        (config_sad_margin),
    .config_min_blocks        (config_min_blocks),
    .config_max_x_step        (config_max_x_step),
    .config_max_scale_step    (config_max_scale_step),
    .config_initial_x_offset  (config_initial_x_offset),
    .config_initial_scale     (config_initial_scale),
    .config_tracker_apply     (config_tracker_apply),
    .start_request            (start_request),
    .mbist_request            (mbist_request),
    .ring_in_reset            (ring_in_reset),
    .status_words             (status_words)
  );

  // MEMORY SELF-TEST BUS

  logic [21:0] bist_select;
  logic [21:0] bist_access;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_write_value;
  logic        bist_compare;
  logic        bist_expect_value;
  logic [21:0] bist_mismatch;
  logic        mbist_start;

  mbist_controller u_mbist_controller (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .mbist_start       (mbist_start),
    .bist_select       (bist_select),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch),
    .mbist_busy        (status_mbist_busy),
    .mbist_done        (status_mbist_done),
    .mbist_pass        (status_mbist_pass),
    .mbist_fail        (status_mbist_fail)
  );

  // LINE TIMING AND RENDERING

  logic        label_start;
  logic        label_active;
  logic        period_start;
  logic [13:0] period_index;
  logic        previous_period_invalid;
  logic        coverage_valid;
  logic        coverage_first;
  logic [63:0] coverage_data;
  logic [12:0] camera_lines_received;
  logic [13:0] next_x_offset;
  logic [16:0] next_scale;
  logic [2:0]  next_y_step;
  logic        records_queued;

  assign status_busy = label_active;

  rendering_region u_rendering (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .scan_en                 (scan_en),
    .display_valid           (display_valid),
    .display_ready           (display_ready),
    .display_data            (display_data),
    .start_request           (start_request),
    .mbist_request           (mbist_request),
    .mbist_busy              (status_mbist_busy),
    .records_queued          (records_queued),
    .ring_in_reset           (ring_in_reset),
    .config_band_count       (config_band_count),
    .config_initial_x_offset (config_initial_x_offset),
    .config_initial_scale    (config_initial_scale),
    .camera_lines_received   (camera_lines_received),
    .next_x_offset           (next_x_offset),
    .next_scale              (next_scale),
    .next_y_step             (next_y_step),
    .mbist_start             (mbist_start),
    .label_start             (label_start),
    .label_active            (label_active),
    .period_start            (period_start),
    .period_index            (period_index),
    .previous_period_invalid (previous_period_invalid),
    .coverage_valid          (coverage_valid),
    .coverage_first          (coverage_first),
    .coverage_data           (coverage_data),
    .status_start_ignored    (status_start_ignored),
    .status_x_offset         (status_x_offset),
    .status_y_offset         (status_y_offset),
    .status_scale            (status_scale),
    .status_overrun_count    (status_overrun_count),
    .status_line_cycles      (status_line_cycles),
    .bist_select             (bist_select[7:0]),
    .bist_access             (bist_access[7:0]),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_write_value        (bist_write_value),
    .bist_compare            (bist_compare),
    .bist_expect_value       (bist_expect_value),
    .bist_mismatch           (bist_mismatch[7:0])
  );

  // BLUR, COMPARISON AND RECORDS

  logic        compare_valid;
  logic [12:0] compare_line;
  logic [8:0]  compare_word;
  logic [31:0] compare_reference;
  logic [31:0] compare_camera;
  logic        band_flag_valid;
  logic [5:0]  band_flag_index;
  logic        band_flag_invalid;

  image_region u_image (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .scan_en                 (scan_en),
    .camera_valid            (camera_valid),
    .camera_ready            (camera_ready),
    .camera_data             (camera_data),
    .defect_valid            (defect_valid),
    .defect_ready            (defect_ready),
    .defect_data             (defect_data),
    .config_band_count       (config_band_count),
    .config_pixel_threshold  (config_pixel_threshold),
    .config_tile_threshold   (config_tile_threshold),
    .label_start             (label_start),
    .label_active            (label_active),
    .period_start            (period_start),
    .period_index            (period_index),
    .previous_period_invalid (previous_period_invalid),
    .coverage_valid          (coverage_valid),
    .coverage_first          (coverage_first),
    .coverage_data           (coverage_data),
    .camera_lines_received   (camera_lines_received),
    .compare_valid           (compare_valid),
    .compare_line            (compare_line),
    .compare_word            (compare_word),
    .compare_reference       (compare_reference),
    .compare_camera          (compare_camera),
    .band_flag_valid         (band_flag_valid),
    .band_flag_index         (band_flag_index),
    .band_flag_invalid       (band_flag_invalid),
    .status_overrun_band     (status_overrun_band),
    .status_overrun_any      (status_overrun_any),
    .status_fifo_overflow    (status_fifo_overflow),
    .records_queued          (records_queued),
    .bist_select             (bist_select[15:8]),
    .bist_access             (bist_access[15:8]),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_write_value        (bist_write_value),
    .bist_compare            (bist_compare),
    .bist_expect_value       (bist_expect_value),
    .bist_mismatch           (bist_mismatch[15:8])
  );

  // TRACKER

  tracker u_tracker (
    .clk                      (clk),
    .core_reset_n             (core_reset_n),
    .scan_en                  (scan_en),
    .config_band_count        (config_band_count),
    .config_texture_threshold (config_texture_threshold),
    .config_sad_margin        (config_sad_margin),
    .config_min_blocks        (config_min_blocks),
    .config_max_x_step        (config_max_x_step),
    .config_max_scale_step    (config_max_scale_step),
    .config_initial_x_offset  (config_initial_x_offset),
    .config_initial_scale     (config_initial_scale),
    .config_tracker_apply     (config_tracker_apply),
    .label_start              (label_start),
    .label_active             (label_active),
    .period_start             (period_start),
    .period_index             (period_index),
    .compare_valid            (compare_valid),
    .compare_line             (compare_line),
    .compare_word             (compare_word),
    .compare_reference        (compare_reference),
    .compare_camera           (compare_camera),
    .band_flag_valid          (band_flag_valid),
    .band_flag_index          (band_flag_index),
    .band_flag_invalid        (band_flag_invalid),
    .next_x_offset            (next_x_offset),
    .next_scale               (next_scale),
    .next_y_step              (next_y_step),
    .status_fit               (status_fit),
    .status_search_cycles     (status_search_cycles),
    .bist_select              (bist_select[21:16]),
    .bist_access              (bist_access[21:16]),
    .bist_write               (bist_write),
    .bist_address             (bist_address),
    .bist_write_value         (bist_write_value),
    .bist_compare             (bist_compare),
    .bist_expect_value        (bist_expect_value),
    .bist_mismatch            (bist_mismatch[21:16])
  );

endmodule
