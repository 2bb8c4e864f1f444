// Five-line binomial blur of the coverage stream into reference words.
module blur (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        coverage_valid,
  input  logic        coverage_first,
  input  logic [63:0] coverage_data,
  output logic        lookahead_valid,  // reference word follows two cycles later
  output logic [8:0]  lookahead_word,
  output logic [31:0] reference_data,
  input  logic [4:0]  bist_select,
  input  logic [4:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [4:0]  bist_mismatch
);

  // COVERAGE BEATS

  logic        beat_first;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beat_first <= 1'b0;
    end else begin
      beat_first <= coverage_valid & coverage_first;
    end
  end

  always_ff @(posedge clk) begin
    if (coverage_valid) begin
      beat_data <= coverage_data;
    end
  end

  // LINE BUFFER ROTATION

  logic [2:0] write_line;  // buffer taking the incoming coverage line

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_line <= 3'd0;
    end else if (coverage_valid & coverage_first) begin
      write_line <= (write_line == 3'd4) ? 3'd0 : write_line + 3'd1;
    end
  end

  // WORD SEQUENCE

  logic       stream_running;
  logic [8:0] stream_count;
  logic       word_valid;
  logic [8:0] word_index;
  logic [31:0] stream_word;

  assign word_valid = beat_first | stream_running;
  assign word_index = beat_first ? 9'd0 : stream_count;
  assign stream_word = word_index[0] ? beat_data[63:32] : beat_data[31:0];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stream_running <= 1'b0;
      stream_count <= 9'd0;
    end else begin
      stream_running <= word_valid & (word_index != 9'd511);
      stream_count <= word_index + 9'd1;
    end
  end

  // LINE BUFFERS

  logic [4:0][31:0] line_data;

  sram_512x32 u_line0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (word_valid),
    .write             (word_valid & (write_line == 3'd0)),
    .address           (word_index),
    .write_data        (stream_word),
    .read_data         (line_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_512x32 u_line1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (word_valid),
    .write             (word_valid & (write_line == 3'd1)),
    .address           (word_index),
    .write_data        (stream_word),
    .read_data         (line_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

  sram_512x32 u_line2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (word_valid),
    .write             (word_valid & (write_line == 3'd2)),
    .address           (word_index),
    .write_data        (stream_word),
    .read_data         (line_data[2]),
    .bist_select       (bist_select[2]),
    .bist_access       (bist_access[2]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[2])
  );

  sram_512x32 u_line3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (word_valid),
    .write             (word_valid & (write_line == 3'd3)),
    .address           (word_index),
    .write_data        (stream_word),
    .read_data         (line_data[3]),
    .bist_select       (bist_select[3]),
    .bist_access       (bist_access[3]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[3])
  );

  sram_512x32 u_line4 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (word_valid),
    .write             (word_valid & (write_line == 3'd4)),
    .address           (word_index),
    .write_data        (stream_word),
    .read_data         (line_data[4]),
    .bist_select       (bist_select[4]),
    .bist_access       (bist_access[4]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[4])
  );

  // READ LATENCY ALIGNMENT

  logic [31:0] stream_delayed1;
  logic [31:0] stream_delayed2;

  always_ff @(posedge clk) begin
    stream_delayed1 <= stream_word;
    stream_delayed2 <= stream_delayed1;
  end

  // The line roles must follow the data, because the rotation at the next
  // coverage_first can land while the last two reads are still returning.
  logic [2:0] write_line_delayed1;
  logic [2:0] write_line_delayed2;

  logic [4:0]      stage_valid;
  logic [4:0][8:0] stage_word;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_line_delayed1 <= 3'd0;
      write_line_delayed2 <= 3'd0;
      stage_valid <= 5'b0;
      stage_word <= '0;
    end else begin
      write_line_delayed1 <= write_line;
      write_line_delayed2 <= write_line_delayed1;
      stage_valid <= {stage_valid[3:0], word_valid};
      stage_word <= {stage_word[3:0], word_index};
    end
  end

  assign lookahead_valid = stage_valid[4];
  assign lookahead_word = stage_word[4];

  // VERTICAL PASS

  // Buffer write_line - 1 holds line q + 1, write_line - 2 line q and so on
  logic [31:0] line_next;
  logic [31:0] line_centre;
  logic [31:0] line_previous;
  logic [31:0] line_oldest;

  always_comb begin
    case (write_line_delayed2)
      3'd0: begin
        line_next = line_data[4];
        line_centre = line_data[3];
        line_previous = line_data[2];
        line_oldest = line_data[1];
      end
      3'd1: begin
        line_next = line_data[0];
        line_centre = line_data[4];
        line_previous = line_data[3];
        line_oldest = line_data[2];
      end
      3'd2: begin
        line_next = line_data[1];
        line_centre = line_data[0];
        line_previous = line_data[4];
        line_oldest = line_data[3];
      end
      3'd3: begin
        line_next = line_data[2];
        line_centre = line_data[1];
        line_previous = line_data[0];
        line_oldest = line_data[4];
      end
      default: begin
        line_next = line_data[3];
        line_centre = line_data[2];
        line_previous = line_data[1];
        line_oldest = line_data[0];
      end
    endcase
  end

  logic [3:0][8:0] vertical_outer;
  logic [3:0][8:0] vertical_inner;
  logic [3:0][7:0] vertical_centre;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      vertical_outer[i] <= {1'b0, stream_delayed2[8*i +: 8]} + {1'b0, line_oldest[8*i +: 8]};
      vertical_inner[i] <= {1'b0, line_next[8*i +: 8]} + {1'b0, line_previous[8*i +: 8]};
      vertical_centre[i] <= line_centre[8*i +: 8];
    end
  end

  logic [3:0][11:0] vertical_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vertical_sum[i] = {3'b0, vertical_outer[i]}
                      + {1'b0, vertical_inner[i], 2'b0}
                      + {2'b0, vertical_centre[i], 2'b0}
                      + {3'b0, vertical_centre[i], 1'b0};
    end
  end

  // HORIZONTAL WINDOW

  // The window shifts every cycle, since the words of a line arrive back to back
  logic [3:0][11:0] window_newest;
  logic [3:0][11:0] window_middle;
  logic [1:0][11:0] window_oldest;  // pixels 2 and 3 of the word before window_middle

  always_ff @(posedge clk) begin
    window_newest <= vertical_sum;
    window_middle <= window_newest;
    window_oldest <= window_middle[3:2];
  end

  logic left_border;
  logic right_border;
  logic [7:0][11:0] tap;

  assign left_border = (stage_word[4] == 9'd0);
  assign right_border = (stage_word[4] == 9'd511);

  // Pixels beyond the line take the value of the nearest edge pixel
  always_comb begin
    tap[0] = left_border ? window_middle[0] : window_oldest[0];
    tap[1] = left_border ? window_middle[0] : window_oldest[1];
    tap[5:2] = window_middle;
    tap[6] = right_border ? window_middle[3] : window_newest[0];
    tap[7] = right_border ? window_middle[3] : window_newest[1];
  end

  // HORIZONTAL PASS

  logic [3:0][12:0] horizontal_outer;
  logic [3:0][12:0] horizontal_inner;
  logic [3:0][11:0] horizontal_centre;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      horizontal_outer[i] <= {1'b0, tap[i]} + {1'b0, tap[i + 4]};
      horizontal_inner[i] <= {1'b0, tap[i + 1]} + {1'b0, tap[i + 3]};
      horizontal_centre[i] <= tap[i + 2];
    end
  end

  // ROUNDING

  logic [3:0][15:0] horizontal_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      horizontal_sum[i] = {3'b0, horizontal_outer[i]}
                        + {1'b0, horizontal_inner[i], 2'b0}
                        + {2'b0, horizontal_centre[i], 2'b0}
                        + {3'b0, horizontal_centre[i], 1'b0}
                        + 16'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      reference_data[8*i +: 8] <= horizontal_sum[i][15:8];
    end
  end

endmodule
