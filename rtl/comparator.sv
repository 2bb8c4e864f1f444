// Pixel comparison against the camera, tile flag counts, records and band validity.
module comparator (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [12:0] label_lines,
  input  logic [7:0]  config_pixel_threshold,
  input  logic [8:0]  config_tile_threshold,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic        previous_period_invalid,
  input  logic        lookahead_valid,
  input  logic [8:0]  lookahead_word,
  input  logic [31:0] reference_data,
  output logic        camera_read,
  output logic        camera_read_line,
  output logic [8:0]  camera_read_word,
  input  logic [31:0] camera_word,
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
  output logic        record_valid,
  output logic [31:0] record_data
);

  // LINE OF THE PERIOD

  logic [13:0] line_of_period;
  logic [12:0] period_line;
  logic        period_line_compared;

  assign line_of_period = period_index - 14'd3;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      period_line <= 13'd0;
      period_line_compared <= 1'b0;
    end else begin
      period_line <= line_of_period[12:0];
      period_line_compared <= ~line_of_period[13] & (line_of_period[12:0] < label_lines);
    end
  end

  // CAMERA READ

  // The blur output of one line runs past the next period_start, so the line
  // number is taken with the first word and carried along the stages.
  logic        first_word;
  logic [12:0] read_line;
  logic        read_line_compared;
  logic        line_compared;

  assign first_word = lookahead_valid & (lookahead_word == 9'd0);
  assign line_compared = first_word ? period_line_compared : read_line_compared;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_line <= 13'd0;
      read_line_compared <= 1'b0;
    end else if (first_word) begin
      read_line <= period_line;
      read_line_compared <= period_line_compared;
    end
  end

  assign camera_read = lookahead_valid & line_compared & label_active;
  assign camera_read_line = first_word ? period_line[0] : read_line[0];
  assign camera_read_word = lookahead_word;

  logic [1:0]      read_valid;
  logic [1:0][8:0] read_word;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_valid <= 2'b0;
      read_word <= '0;
    end else begin
      read_valid <= {read_valid[0], camera_read};
      read_word <= {read_word[0], camera_read_word};
    end
  end

  // COMPARE BEATS

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      compare_valid <= 1'b0;
      compare_line <= 13'd0;
      compare_word <= 9'd0;
    end else begin
      compare_valid <= read_valid[1] & label_active;
      compare_word <= read_word[1];
      if (read_valid[1] & (read_word[1] == 9'd0)) begin
        compare_line <= read_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_reference <= reference_data;
    compare_camera <= camera_word;
  end

  // PIXEL FLAGS

  logic [3:0] pixel_flag;
  logic [2:0] word_flag_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] reference_pixel;
      logic [7:0] camera_pixel;
      logic [7:0] difference;
      reference_pixel = compare_reference[8*i +: 8];
      camera_pixel = compare_camera[8*i +: 8];
      difference = (reference_pixel >= camera_pixel) ? reference_pixel - camera_pixel
                                                     : camera_pixel - reference_pixel;
      pixel_flag[i] = difference > config_pixel_threshold;
    end
    word_flag_count = {2'b0, pixel_flag[0]} + {2'b0, pixel_flag[1]}
                    + {2'b0, pixel_flag[2]} + {2'b0, pixel_flag[3]};
  end

  logic       flags_valid;
  logic [8:0] flags_word;
  logic [2:0] flag_count;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flags_valid <= 1'b0;
      flags_word <= 9'd0;
      flag_count <= 3'd0;
    end else begin
      flags_valid <= compare_valid;
      flags_word <= compare_word;
      flag_count <= word_flag_count;
    end
  end

  // TILE SUMS OF ONE LINE

  logic       tile_done;
  logic [6:0] tile_column;
  logic [4:0] tile_partial;
  logic [11:0] tile_line;  // camera line of the tile sums, up to 4095

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tile_done <= 1'b0;
      tile_column <= 7'd0;
      tile_partial <= 5'd0;
      tile_line <= 12'd0;
    end else begin
      tile_done <= flags_valid & (flags_word[1:0] == 2'd3);
      tile_column <= flags_word[8:2];
      if (flags_valid) begin
        tile_partial <= ((flags_word[1:0] == 2'd0) ? 5'd0 : tile_partial) + {2'b0, flag_count};
      end
      if (flags_valid & (flags_word == 9'd0)) begin
        tile_line <= compare_line[11:0];
      end
    end
  end

  // TILE COUNTS

  // The 128 counts rotate by one place per finished tile, so the tile in hand
  // is always at the head. The first line of a tile row ignores the old count,
  // which also clears whatever an abandoned label left behind.
  logic            count_clk;
  logic [127:0][8:0] tile_counts;
  logic [8:0]      tile_total;
  logic            tile_row_first;
  logic            tile_row_last;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (tile_done),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  assign tile_row_first = (tile_line[3:0] == 4'd0);
  assign tile_row_last = (tile_line[3:0] == 4'd15);
  assign tile_total = (tile_row_first ? 9'd0 : tile_counts[0]) + {4'b0, tile_partial};

  always_ff @(posedge count_clk) begin
    tile_counts <= {tile_total, tile_counts[127:1]};
  end

  // INVALID PERIODS

  // The flag of the ended period is valid 24 cycles after period_start, so it is taken then
  logic [4:0] invalid_wait;
  logic       invalid_sample;

  assign invalid_sample = (invalid_wait == 5'd23);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      invalid_wait <= 5'd24;
    end else if (period_start) begin
      invalid_wait <= 5'd0;
    end else if (invalid_wait != 5'd24) begin
      invalid_wait <= invalid_wait + 5'd1;
    end
  end

  // Tile row t spans periods 16t-2 to 16t+17 and band k periods 64k-2 to
  // 64k+65, so two accumulators each cover the overlap of neighbours.
  logic [6:0]  period_offset;  // ended period plus two
  logic [1:0]  row_invalid;
  logic [1:0]  band_invalid;

  assign period_offset = period_index[6:0] + 7'd1;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      row_invalid <= 2'b0;
      band_invalid <= 2'b0;
    end else if (invalid_sample) begin
      for (int i = 0; i < 2; i++) begin
        if (period_offset[4] == i[0]) begin
          row_invalid[i] <= ((period_offset[3:0] != 4'd0) & row_invalid[i]) | previous_period_invalid;
        end else if (period_offset[3:2] == 2'd0) begin
          row_invalid[i] <= row_invalid[i] | previous_period_invalid;
        end
        if (period_offset[6] == i[0]) begin
          band_invalid[i] <= ((period_offset[5:0] != 6'd0) & band_invalid[i]) | previous_period_invalid;
        end else if (period_offset[5:2] == 4'd0) begin
          band_invalid[i] <= band_invalid[i] | previous_period_invalid;
        end
      end
    end
  end

  // DEFECT RECORDS

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= tile_done & tile_row_last & label_active & (tile_total >= config_tile_threshold);
    end
  end

  always_ff @(posedge clk) begin
    record_data <= {row_invalid[tile_line[4]], 7'b0, tile_line[11:4], tile_column, tile_total};
  end

  // BAND FLAGS

  // Band k is final once the flag of period 64k+65 is taken in period 64k+66
  logic band_due;

  assign band_due = invalid_sample & label_active & ~period_index[13] & (period_index[5:0] == 6'd2)
                  & (period_index[12:6] != 7'd0) & (period_index[12:6] <= label_lines[12:6]);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      band_flag_valid <= 1'b0;
      band_flag_index <= 6'd0;
      band_flag_invalid <= 1'b0;
    end else begin
      band_flag_valid <= band_due;
      if (band_due) begin
        band_flag_index <= period_index[11:6] - 6'd1;
        band_flag_invalid <= band_invalid[~period_index[6]] | previous_period_invalid;
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_overrun_band <= 6'd0;
      status_overrun_any <= 1'b0;
    end else if (label_start) begin
      status_overrun_band <= 6'd0;
      status_overrun_any <= 1'b0;
    end else if (band_flag_valid & band_flag_invalid) begin
      status_overrun_band <= band_flag_index;
      status_overrun_any <= 1'b1;
    end
  end

endmodule
