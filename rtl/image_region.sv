// Image region with the camera alignment, blur, comparison and defect queue.
module image_region (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        camera_valid,
  output logic        camera_ready,
  input  logic [31:0] camera_data,
  output logic        defect_valid,
  input  logic        defect_ready,
  output logic [31:0] defect_data,
  input  logic [6:0]  config_band_count,
  input  logic [7:0]  config_pixel_threshold,
  input  logic [8:0]  config_tile_threshold,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic        previous_period_invalid,
  input  logic        coverage_valid,
  input  logic        coverage_first,
  input  logic [63:0] coverage_data,
  output logic [12:0] camera_lines_received,
  output logic        compare_valid,
  output logic [12:0] compare_line,
  output logic [8:0]  compare_word,
  output logic [31:0] compare_reference,
  output logic [31:0] compare_camera,
  output logic        band_flag_valid,
  output logic [5:0]  band_flag_index,
  output logic        band_flag_invalid,
  output logic [5:0]  status_overrun_band,
  output logic        status_overrun_any,
  output logic [15:0] status_fifo_overflow,
  output logic        records_queued,
  input  logic [7:0]  bist_select,
  input  logic [7:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [7:0]  bist_mismatch
);

  // LABEL SIZE

  // A band count of 0 stands for 64 bands
  logic [12:0] label_lines;

  assign label_lines = (config_band_count == 7'd0) ? 13'd4096 : {config_band_count, 6'b0};

  // CAMERA PORT AND ALIGNMENT

  logic        camera_read;
  logic        camera_read_line;
  logic [8:0]  camera_read_word;
  logic [31:0] camera_word;

  alignment_buffer u_alignment_buffer (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .camera_valid          (camera_valid),
    .camera_ready          (camera_ready),
    .camera_data           (camera_data),
    .label_lines           (label_lines),
    .label_start           (label_start),
    .label_active          (label_active),
    .read_enable           (camera_read),
    .read_line             (camera_read_line),
    .read_word             (camera_read_word),
    .read_data             (camera_word),
    .camera_lines_received (camera_lines_received),
    .bist_select           (bist_select[6:5]),
    .bist_access           (bist_access[6:5]),
    .bist_write            (bist_write),
    .bist_address          (bist_address),
    .bist_write_value      (bist_write_value),
    .bist_compare          (bist_compare),
    .bist_expect_value     (bist_expect_value),
    .bist_mismatch         (bist_mismatch[6:5])
  );

  // BLUR

  logic        lookahead_valid;
  logic [8:0]  lookahead_word;
  logic [31:0] reference_data;

  blur u_blur (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .coverage_valid    (coverage_valid),
    .coverage_first    (coverage_first),
    .coverage_data     (coverage_data),
    .lookahead_valid   (lookahead_valid),
    .lookahead_word    (lookahead_word),
    .reference_data    (reference_data),
    .bist_select       (bist_select[4:0]),
    .bist_access       (bist_access[4:0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[4:0])
  );

  // COMPARISON

  logic        record_valid;
  logic [31:0] record_data;

  comparator u_comparator (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .scan_en                 (scan_en),
    .label_lines             (label_lines),
    .config_pixel_threshold  (config_pixel_threshold),
    .config_tile_threshold   (config_tile_threshold),
    .label_start             (label_start),
    .label_active            (label_active),
    .period_start            (period_start),
    .period_index            (period_index),
    .previous_period_invalid (previous_period_invalid),
    .lookahead_valid         (lookahead_valid),
    .lookahead_word          (lookahead_word),
    .reference_data          (reference_data),
    .camera_read             (camera_read),
    .camera_read_line        (camera_read_line),
    .camera_read_word        (camera_read_word),
    .camera_word             (camera_word),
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
    .record_valid            (record_valid),
    .record_data             (record_data)
  );

  // DEFECT QUEUE

  defect_fifo u_defect_fifo (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .label_start          (label_start),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .defect_valid         (defect_valid),
    .defect_ready         (defect_ready),
    .defect_data          (defect_data),
    .status_fifo_overflow (status_fifo_overflow),
    .records_queued       (records_queued),
    .bist_select          (bist_select[7]),
    .bist_access          (bist_access[7]),
    .bist_write           (bist_write),
    .bist_address         (bist_address[7:0]),
    .bist_write_value     (bist_write_value),
    .bist_compare         (bist_compare),
    .bist_expect_value    (bist_expect_value),
    .bist_mismatch        (bist_mismatch[7])
  );

endmodule
