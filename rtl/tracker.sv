// Block-match tracker: measures the print's drift band by band and sets the renderer's offsets and scale.
module tracker #(
  parameter int LANES = image_verifier_pkg::LANES
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [6:0]  config_band_count,
  input  logic [15:0] config_texture_threshold,
  input  logic [15:0] config_sad_margin,
  input  logic [5:0]  config_min_blocks,
  input  logic [9:0]  config_max_x_step,
  input  logic [11:0] config_max_scale_step,
  input  logic [13:0] config_initial_x_offset,
  input  logic [16:0] config_initial_scale,
  input  logic        config_tracker_apply,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic        compare_valid,
  input  logic [12:0] compare_line,
  input  logic [8:0]  compare_word,
  input  logic [31:0] compare_reference,
  input  logic [31:0] compare_camera,
  input  logic        band_flag_valid,
  input  logic [5:0]  band_flag_index,
  input  logic        band_flag_invalid,
  output logic [13:0] next_x_offset,
  output logic [16:0] next_scale,
  output logic [2:0]  next_y_step,
  output logic [31:0] status_fit,
  output logic [15:0] status_search_cycles,
  input  logic [5:0]  bist_select,
  input  logic [5:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [5:0]  bist_mismatch
);

  localparam int DEPTH = 14;

  // LABEL

  // The search runs on after label_active falls to finish the last bands, so it stops only for a
  // new label or for the self-test of its own macros.
  logic       abort;
  logic       flush;
  logic [6:0] band_count;
  logic [9:0] last_row;

  assign abort = |bist_select;
  assign flush = label_start | abort;
  assign last_row = 10'({band_count, 4'b0} - 11'd1);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      band_count <= 7'd64;
    end else if (label_start) begin
      band_count <= (config_band_count == 7'd0) ? 7'd64 : config_band_count;
    end
  end

  // DECIMATION

  logic        word_valid;
  logic [9:0]  word_row;
  logic [5:0]  word_index;
  logic [1:0]  word_phase;
  logic [55:0] word_reference;
  logic [55:0] word_scan;

  tracker_decimator u_decimator (
    .clk               (clk),
    .compare_valid     (compare_valid),
    .compare_line      (compare_line),
    .compare_word      (compare_word),
    .compare_reference (compare_reference),
    .compare_camera    (compare_camera),
    .word_valid        (word_valid),
    .word_row          (word_row),
    .word_index        (word_index),
    .word_phase        (word_phase),
    .word_reference    (word_reference),
    .word_scan         (word_scan)
  );

  // ROW WRITERS

  // Below 18 lanes only even bands are searched, and odd bands keep out of the scan rows
  logic scan_wanted;

  assign scan_wanted = (LANES >= 18) | ~word_row[4];

  // Row m sits in macro m mod 4 at 64 ((m / 4) mod 8) + word, so the three rows of a slot never share a macro.
  logic [3:0]       macro_read;
  logic [3:0][63:0] reference_read_data;
  logic             reference_request;
  logic             reference_request_write;
  logic [1:0]       reference_target;
  logic [8:0]       reference_request_address;
  logic [63:0]      reference_request_data;
  logic             reference_row_done;

  tracker_row_writer #(
    .MACROS   (4),
    .ROW_BITS (5),
    .DEPTH    (4)
  ) u_reference_writer (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .flush           (flush),
    .push            (word_valid),
    .push_row        (word_row[4:0]),
    .push_word       (word_index),
    .push_phase      (word_phase),
    .push_terms      (word_reference),
    .busy            (macro_read),
    .read_data       (reference_read_data),
    .request         (reference_request),
    .request_write   (reference_request_write),
    .request_macro   (reference_target),
    .request_address (reference_request_address),
    .request_data    (reference_request_data),
    .row_done        (reference_row_done)
  );

  // Scan row m sits in macro m mod 2 at 64 ((m / 2) mod 8) + word; rows of a block row alternate macros.
  logic [1:0]       scan_busy;
  logic [1:0][63:0] scan_read_data;
  logic             scan_request;
  logic             scan_request_write;
  logic             scan_target;
  logic [8:0]       scan_request_address;
  logic [63:0]      scan_request_data;

  tracker_row_writer #(
    .MACROS   (2),
    .ROW_BITS (4),
    .DEPTH    (1)
  ) u_scan_writer (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .flush           (flush),
    .push            (word_valid & scan_wanted),
    .push_row        (word_row[3:0]),
    .push_word       (word_index),
    .push_phase      (word_phase),
    .push_terms      (word_scan),
    .busy            (scan_busy),
    .read_data       (scan_read_data),
    .request         (scan_request),
    .request_write   (scan_request_write),
    .request_macro   (scan_target),
    .request_address (scan_request_address),
    .request_data    (scan_request_data),
    .row_done        ()
  );

  // A row counts as written once the last line of its four has written its last word
  logic [10:0] rows_written;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rows_written <= 11'd0;
    end else if (label_start) begin
      rows_written <= 11'd0;
    end else if (reference_row_done) begin
      rows_written <= rows_written + 11'd1;
    end
  end

  // SEQUENCER

  logic               slot_valid;
  logic [2:0]         slot_block;
  logic [2:0]         slot_word;
  logic [1:0]         slot_row;
  logic [1:0]         slot_block_row;
  logic [5:0]         slot_band;
  logic [5:0]         slot_shift;
  logic [4:0]         slot_vertical;
  logic               slot_first_pass;
  logic               slot_last_pass;
  logic signed [11:0] slot_reference_row;
  logic               band_done;
  logic [15:0]        band_cycles;

  tracker_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .label_start        (label_start),
    .abort              (abort),
    .band_count         (band_count),
    .rows_written       (rows_written),
    .slot_valid         (slot_valid),
    .slot_block         (slot_block),
    .slot_word          (slot_word),
    .slot_row           (slot_row),
    .slot_block_row     (slot_block_row),
    .slot_band          (slot_band),
    .slot_shift         (slot_shift),
    .slot_vertical      (slot_vertical),
    .slot_first_pass    (slot_first_pass),
    .slot_last_pass     (slot_last_pass),
    .slot_reference_row (slot_reference_row),
    .band_done          (band_done),
    .band_cycles        (band_cycles)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_search_cycles <= 16'd0;
    end else if (band_done) begin
      status_search_cycles <= band_cycles;
    end
  end

  // SLOT PIPELINE

  // Stage 3 meets the reference read data, stage 11 the window and the scan data, stage 14 the capture
  logic [DEPTH:0]      stage_valid;
  logic [DEPTH:0][2:0] stage_block;
  logic [DEPTH:0][2:0] stage_word;
  logic [DEPTH:0][1:0] stage_row;
  logic [DEPTH:0][1:0] stage_block_row;
  logic [DEPTH:0][5:0] stage_band;
  logic [DEPTH:0][5:0] stage_shift;
  logic [DEPTH:0][4:0] stage_vertical;
  logic [DEPTH:0]      stage_first_pass;
  logic [DEPTH:0]      stage_last_pass;

  assign stage_valid[0] = slot_valid & ~abort;
  assign stage_block[0] = slot_block;
  assign stage_word[0] = slot_word;
  assign stage_row[0] = slot_row;
  assign stage_block_row[0] = slot_block_row;
  assign stage_band[0] = slot_band;
  assign stage_shift[0] = slot_shift;
  assign stage_vertical[0] = slot_vertical;
  assign stage_first_pass[0] = slot_first_pass;
  assign stage_last_pass[0] = slot_last_pass;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_valid[DEPTH:1] <= '0;
    end else if (flush) begin
      stage_valid[DEPTH:1] <= '0;
    end else begin
      stage_valid[DEPTH:1] <= stage_valid[DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_block[DEPTH:1] <= stage_block[DEPTH-1:0];
    stage_word[DEPTH:1] <= stage_word[DEPTH-1:0];
    stage_row[DEPTH:1] <= stage_row[DEPTH-1:0];
    stage_block_row[DEPTH:1] <= stage_block_row[DEPTH-1:0];
    stage_band[DEPTH:1] <= stage_band[DEPTH-1:0];
    stage_shift[DEPTH:1] <= stage_shift[DEPTH-1:0];
    stage_vertical[DEPTH:1] <= stage_vertical[DEPTH-1:0];
    stage_first_pass[DEPTH:1] <= stage_first_pass[DEPTH-1:0];
    stage_last_pass[DEPTH:1] <= stage_last_pass[DEPTH-1:0];
  end

  // REFERENCE REQUESTS

  logic [2:0]         chain_read;
  logic [2:0][11:0]   chain_row;
  logic [3:0][8:0]    macro_read_address;

  always_comb begin
    macro_read = 4'd0;
    macro_read_address = '0;
    for (int c = 0; c < 3; c++) begin
      chain_row[c] = 12'(slot_reference_row) + 12'(c);
      chain_read[c] = stage_valid[0] & ~chain_row[c][11] & (chain_row[c][10:0] <= 11'(last_row));
      if (chain_read[c]) begin
        macro_read[chain_row[c][1:0]] = 1'b1;
        macro_read_address[chain_row[c][1:0]] = {chain_row[c][4:2], slot_block, slot_word};
      end
    end
  end

  logic [3:0]      reference_access;
  logic [3:0]      reference_write;
  logic [3:0][8:0] reference_address;
  logic [63:0]     reference_write_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reference_access <= 4'd0;
      reference_write <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        reference_access[m] <= macro_read[m] | (reference_request & ~abort & (reference_target == 2'(m)));
        reference_write[m] <= ~macro_read[m] & reference_request & ~abort & reference_request_write
                            & (reference_target == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      reference_address[m] <= macro_read[m] ? macro_read_address[m] : reference_request_address;
    end
    reference_write_data <= reference_request_data;
  end

  // SCAN REQUESTS

  logic       scan_read;
  logic       scan_read_macro;

  assign scan_read = stage_valid[8];
  assign scan_read_macro = stage_row[8][0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      scan_busy[m] = scan_read & (scan_read_macro == 1'(m));
    end
  end

  logic [1:0]      scan_access;
  logic [1:0]      scan_write;
  logic [1:0][8:0] scan_address;
  logic [63:0]     scan_write_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      scan_access <= 2'd0;
      scan_write <= 2'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        scan_access[m] <= scan_busy[m] | (scan_request & ~abort & (scan_target == 1'(m)));
        scan_write[m] <= ~scan_busy[m] & scan_request & ~abort & scan_request_write & (scan_target == 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (scan_busy[m]) begin
        scan_address[m] <= {stage_block_row[8], stage_row[8][1], stage_block[8], stage_word[8]};
      end else begin
        scan_address[m] <= scan_request_address;
      end
    end
    scan_write_data <= scan_request_data;
  end

  // MACROS

  sram_512x64 u_reference0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (reference_access[0] & ~abort),
    .write             (reference_write[0]),
    .address           (reference_address[0]),
    .write_data        (reference_write_data),
    .read_data         (reference_read_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_512x64 u_reference1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (reference_access[1] & ~abort),
    .write             (reference_write[1]),
    .address           (reference_address[1]),
    .write_data        (reference_write_data),
    .read_data         (reference_read_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

  sram_512x64 u_reference2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (reference_access[2] & ~abort),
    .write             (reference_write[2]),
    .address           (reference_address[2]),
    .write_data        (reference_write_data),
    .read_data         (reference_read_data[2]),
    .bist_select       (bist_select[2]),
    .bist_access       (bist_access[2]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[2])
  );

  sram_512x64 u_reference3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (reference_access[3] & ~abort),
    .write             (reference_write[3]),
    .address           (reference_address[3]),
    .write_data        (reference_write_data),
    .read_data         (reference_read_data[3]),
    .bist_select       (bist_select[3]),
    .bist_access       (bist_access[3]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[3])
  );

  sram_512x64 u_scan0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (scan_access[0] & ~abort),
    .write             (scan_write[0]),
    .address           (scan_address[0]),
    .write_data        (scan_write_data),
    .read_data         (scan_read_data[0]),
    .bist_select       (bist_select[4]),
    .bist_access       (bist_access[4]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[4])
  );

  sram_512x64 u_scan1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (scan_access[1] & ~abort),
    .write             (scan_write[1]),
    .address           (scan_address[1]),
    .write_data        (scan_write_data),
    .read_data         (scan_read_data[1]),
    .bist_select       (bist_select[5]),
    .bist_access       (bist_access[5]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[5])
  );

  // READ DATA TO ROW CHAINS

  logic [3:1][1:0] read_rotation;
  logic [3:1][2:0] read_kept;
  logic [2:0][63:0] row_data;
  logic [63:0]      scan_word;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_kept <= '0;
    end else begin
      read_kept <= {read_kept[2:1], chain_read};
    end
  end

  always_ff @(posedge clk) begin
    read_rotation <= {read_rotation[2:1], slot_reference_row[1:0]};
  end

  // Rows outside the label enter the delay lines as zero
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      row_data[c] = read_kept[3][c] ? reference_read_data[read_rotation[3] + 2'(c)] : 64'd0;
    end
  end

  assign scan_word = scan_read_data[stage_row[11][0]];

  // WINDOWS AND LANES

  logic [(LANES+7)*8-1:0] bus_a;
  logic [(LANES+7)*8-1:0] bus_b;

  tracker_window #(
    .LANES (LANES)
  ) u_window (
    .clk      (clk),
    .row_data (row_data),
    .position ({stage_block[11], stage_word[11]}),
    .shift    (stage_shift[11]),
    .bus_a    (bus_a),
    .bus_b    (bus_b)
  );

  logic        slot_first;
  logic        slot_last;
  logic [15:0] result_even;
  logic [15:0] result_odd;
  logic [15:0] above_rows;
  logic [15:0] below_rows;
  logic [13:0] centre_first;
  logic [13:0] centre_last;

  assign slot_first = (stage_word[11] == 3'd0) & (stage_row[11] == 2'd0);
  assign slot_last = (stage_word[11] == 3'd7) & (stage_row[11] == 2'd3);

  sad_array #(
    .LANES (LANES)
  ) u_array (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .bus_a        (bus_a),
    .bus_b        (bus_b),
    .scan         (scan_word),
    .shift        (stage_shift[11]),
    .slot_valid   (stage_valid[11]),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .result_even  (result_even),
    .result_odd   (result_odd),
    .above_rows   (above_rows),
    .below_rows   (below_rows),
    .centre_first (centre_first),
    .centre_last  (centre_last)
  );

  // TEXTURE

  logic [7:0] textured;

  tracker_texture u_texture (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan            (scan_word),
    .slot_valid      (stage_valid[11]),
    .slot_first_pass (stage_first_pass[11]),
    .slot_block      (stage_block[11]),
    .slot_word       (stage_word[11]),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .threshold       (config_texture_threshold),
    .textured        (textured)
  );

  // REDUCTION

  logic        capture;
  logic        record_valid;
  logic [5:0]  record_band;
  logic [1:0]  record_block_row;
  logic [2:0]  record_block;
  logic [15:0] record_sad;
  logic [5:0]  record_horizontal;
  logic [4:0]  record_vertical;
  logic [25:0] record_sum;
  logic [4:0][19:0] near_sum;
  logic signed [20:0] trimmed_difference;

  assign capture = stage_valid[14] & (stage_word[14] == 3'd7) & (stage_row[14] == 2'd3);

  tracker_reduction #(
    .LANES (LANES)
  ) u_reduction (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .flush              (flush),
    .capture            (capture),
    .capture_block      (stage_block[14]),
    .capture_block_row  (stage_block_row[14]),
    .capture_band       (stage_band[14]),
    .capture_shift      (stage_shift[14]),
    .capture_vertical   (stage_vertical[14]),
    .capture_first_pass (stage_first_pass[14]),
    .capture_last_pass  (stage_last_pass[14]),
    .result_even        (result_even),
    .result_odd         (result_odd),
    .above_rows         (above_rows),
    .below_rows         (below_rows),
    .centre_first       (centre_first),
    .centre_last        (centre_last),
    .textured           (textured),
    .record_valid       (record_valid),
    .record_band        (record_band),
    .record_block_row   (record_block_row),
    .record_block       (record_block),
    .record_sad         (record_sad),
    .record_horizontal  (record_horizontal),
    .record_vertical    (record_vertical),
    .record_sum         (record_sum),
    .near_sum           (near_sum),
    .trimmed_difference (trimmed_difference)
  );

  // FIT

  tracker_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk                      (clk),
    .core_reset_n             (core_reset_n),
    .label_start              (label_start),
    .band_count               (band_count),
    .config_sad_margin        (config_sad_margin),
    .config_min_blocks        (config_min_blocks),
    .config_max_x_step        (config_max_x_step),
    .config_max_scale_step    (config_max_scale_step),
    .config_initial_x_offset  (config_initial_x_offset),
    .config_initial_scale     (config_initial_scale),
    .config_tracker_apply     (config_tracker_apply),
    .period_start             (period_start),
    .period_index             (period_index),
    .band_flag_valid          (band_flag_valid),
    .band_flag_index          (band_flag_index),
    .band_flag_invalid        (band_flag_invalid),
    .record_valid             (record_valid),
    .record_band              (record_band),
    .record_block_row         (record_block_row),
    .record_block             (record_block),
    .record_sad               (record_sad),
    .record_horizontal        (record_horizontal),
    .record_vertical          (record_vertical),
    .record_sum               (record_sum),
    .record_textured          (textured[record_block]),
    .near_sum                 (near_sum),
    .trimmed_difference       (trimmed_difference),
    .next_x_offset            (next_x_offset),
    .next_scale               (next_scale),
    .next_y_step              (next_y_step),
    .status_fit               (status_fit)
  );

endmodule
