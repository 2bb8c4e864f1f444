// Block validity, the per-band fit of offset, y step and scale, and the values handed to the renderer.
module tracker_fit #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        label_start,
  input  logic [6:0]  band_count,
  input  logic [15:0] config_sad_margin,
  input  logic [5:0]  config_min_blocks,
  input  logic [9:0]  config_max_x_step,
  input  logic [11:0] config_max_scale_step,
  input  logic [13:0] config_initial_x_offset,
  input  logic [16:0] config_initial_scale,
  input  logic        config_tracker_apply,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic        band_flag_valid,
  input  logic [5:0]  band_flag_index,
  input  logic        band_flag_invalid,
  input  logic        record_valid,
  input  logic [5:0]  record_band,
  input  logic [1:0]  record_block_row,
  input  logic [2:0]  record_block,
  input  logic [15:0] record_sad,
  input  logic [5:0]  record_horizontal,
  input  logic [4:0]  record_vertical,
  input  logic [25:0] record_sum,
  input  logic        record_textured,
  input  logic [4:0][19:0] near_sum,
  input  logic signed [20:0] trimmed_difference,
  output logic [13:0] next_x_offset,
  output logic [16:0] next_scale,
  output logic [2:0]  next_y_step,
  output logic [31:0] status_fit
);

  // VALIDITY

  logic        entry_valid;
  logic        entry_last;
  logic        entry_inner;
  logic [5:0]  entry_band;
  logic [2:0]  entry_block;
  logic        entry_texture;
  logic        entry_range;
  logic [16:0] entry_base;
  logic [25:0] entry_sum;
  logic signed [5:0] entry_dh;
  logic signed [4:0] entry_dv;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= record_valid & ~label_start;
    end
  end

  always_ff @(posedge clk) begin
    entry_last <= (record_block_row == 2'd3) & (record_block == 3'd7);
    entry_inner <= record_block_row[0] ^ record_block_row[1];
    entry_band <= record_band;
    entry_block <= record_block;
    entry_texture <= record_textured;
    entry_range <= (record_horizontal >= 6'd1) & (record_horizontal <= 6'd31) & (record_vertical >= 5'd1) & (record_vertical <= 5'd15);
    entry_base <= 17'(record_sad) + 17'(config_sad_margin);
    entry_sum <= record_sum;
    entry_dh <= signed'(6'(record_horizontal - 6'd16));
    entry_dv <= signed'(5'(record_vertical - 5'd8));
  end

  // 561 (best + margin) is the least sum of a valid block
  logic        check_valid;
  logic        check_last;
  logic        check_inner;
  logic [5:0]  check_band;
  logic [2:0]  check_block;
  logic        check_texture;
  logic        check_range;
  logic [26:0] check_floor;
  logic [25:0] check_sum;
  logic signed [5:0] check_dh;
  logic signed [4:0] check_dv;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= entry_valid & ~label_start;
    end
  end

  always_ff @(posedge clk) begin
    check_last <= entry_last;
    check_inner <= entry_inner;
    check_band <= entry_band;
    check_block <= entry_block;
    check_texture <= entry_texture;
    check_range <= entry_range;
    check_floor <= {entry_base, 9'b0} + {5'b0, entry_base, 5'b0} + {6'b0, entry_base, 4'b0} + {10'b0, entry_base};
    check_sum <= entry_sum;
    check_dh <= entry_dh;
    check_dv <= entry_dv;
  end

  logic block_valid;

  assign block_valid = check_texture & check_range & (27'(check_sum) >= check_floor);

  // BAND SUMS

  // Block columns enter as v = 2j - 7, since u = 32 v
  logic signed [4:0]  column;
  logic [5:0]         column_square;
  logic signed [9:0]  column_dh;

  assign column = signed'(5'({check_block, 1'b1})) - 5'sd8;

  always_comb begin
    case (check_block)
      3'd0, 3'd7: column_square = 6'd49;
      3'd1, 3'd6: column_square = 6'd25;
      3'd2, 3'd5: column_square = 6'd9;
      default: column_square = 6'd1;
    endcase
  end

  assign column_dh = 10'(column) * 10'(check_dh);

  logic [5:0]         blocks;
  logic signed [10:0] sum_dh;
  logic signed [9:0]  sum_dv;
  logic signed [13:0] sum_column_dh;
  logic signed [9:0]  sum_column;
  logic [10:0]        sum_column_square;
  logic [7:0]         columns;

  logic [5:0]         blocks_next;
  logic signed [10:0] sum_dh_next;
  logic signed [9:0]  sum_dv_next;
  logic signed [13:0] sum_column_dh_next;
  logic signed [9:0]  sum_column_next;
  logic [10:0]        sum_column_square_next;
  logic [7:0]         columns_next;

  always_comb begin
    blocks_next = blocks;
    sum_dh_next = sum_dh;
    sum_dv_next = sum_dv;
    sum_column_dh_next = sum_column_dh;
    sum_column_next = sum_column;
    sum_column_square_next = sum_column_square;
    columns_next = columns;
    if (block_valid) begin
      blocks_next = blocks + 6'd1;
      sum_dh_next = sum_dh + 11'(check_dh);
      sum_dv_next = sum_dv + 10'(check_dv);
      sum_column_dh_next = sum_column_dh + 14'(column_dh);
      sum_column_next = sum_column + 10'(column);
      sum_column_square_next = sum_column_square + 11'(column_square);
      columns_next[check_block] = 1'b1;
    end
  end

  // FINE FIT GATES

  // The near sums hold every textured block of rows 1 and 2, so each of them must be valid
  logic far_h;
  logic partial;
  logic far_h_next;
  logic partial_next;

  assign far_h_next = far_h | (block_valid & ((check_dh > 6'sd1) | (check_dh < -6'sd1)));
  assign partial_next = partial | (check_inner & check_texture & ~block_valid);

  logic               snapshot_valid;
  logic [5:0]         snapshot_band;
  logic [5:0]         snapshot_blocks;
  logic signed [10:0] snapshot_dh;
  logic signed [9:0]  snapshot_dv;
  logic signed [13:0] snapshot_column_dh;
  logic signed [9:0]  snapshot_column;
  logic [10:0]        snapshot_column_square;
  logic [7:0]         snapshot_columns;
  logic               snapshot_far_h;
  logic               snapshot_partial;
  logic               snapshot_taken;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      blocks <= 6'd0;
      sum_dh <= 11'sd0;
      sum_dv <= 10'sd0;
      sum_column_dh <= 14'sd0;
      sum_column <= 10'sd0;
      sum_column_square <= 11'd0;
      columns <= 8'd0;
      far_h <= 1'b0;
      partial <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_band <= 6'd0;
    end else if (label_start) begin
      blocks <= 6'd0;
      sum_dh <= 11'sd0;
      sum_dv <= 10'sd0;
      sum_column_dh <= 14'sd0;
      sum_column <= 10'sd0;
      sum_column_square <= 11'd0;
      columns <= 8'd0;
      far_h <= 1'b0;
      partial <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (snapshot_taken) begin
        snapshot_valid <= 1'b0;
      end
      if (check_valid & check_last) begin
        blocks <= 6'd0;
        sum_dh <= 11'sd0;
        sum_dv <= 10'sd0;
        sum_column_dh <= 14'sd0;
        sum_column <= 10'sd0;
        sum_column_square <= 11'd0;
        columns <= 8'd0;
        far_h <= 1'b0;
        partial <= 1'b0;
        snapshot_valid <= 1'b1;
        snapshot_band <= check_band;
      end else if (check_valid) begin
        blocks <= blocks_next;
        sum_dh <= sum_dh_next;
        sum_dv <= sum_dv_next;
        sum_column_dh <= sum_column_dh_next;
        sum_column <= sum_column_next;
        sum_column_square <= sum_column_square_next;
        columns <= columns_next;
        far_h <= far_h_next;
        partial <= partial_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid & check_last) begin
      snapshot_blocks <= blocks_next;
      snapshot_dh <= sum_dh_next;
      snapshot_dv <= sum_dv_next;
      snapshot_column_dh <= sum_column_dh_next;
      snapshot_column <= sum_column_next;
      snapshot_column_square <= sum_column_square_next;
      snapshot_columns <= columns_next;
      snapshot_far_h <= far_h_next;
      snapshot_partial <= partial_next;
    end
  end

  // BAND FLAGS

  logic [6:0] flags_received;
  logic [3:0] band_invalid;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flags_received <= 7'd0;
      band_invalid <= 4'd0;
    end else if (label_start) begin
      flags_received <= 7'd0;
      band_invalid <= 4'd0;
    end else if (band_flag_valid) begin
      flags_received <= 7'(band_flag_index) + 7'd1;
      band_invalid[band_flag_index[1:0]] <= band_flag_invalid;
    end
  end

  // BAND VALUES

  // X, S and Y of bands k to k + 3 sit at index k mod 4
  logic [3:0][13:0] band_x;
  logic [3:0][16:0] band_s;
  logic [3:0][7:0]  band_y;

  // FIT SEQUENCE

  typedef enum logic [3:0] {
    WAIT_BAND,
    PRODUCTS,
    DIFFERENCES,
    DIVIDE_X,
    WAIT_X,
    DIVIDE_Y,
    WAIT_Y,
    DIVIDE_S,
    WAIT_S,
    LIMIT,
    UPDATE
  } fit_state_t;

  fit_state_t  state;
  logic [6:0]  fit_band;
  logic        searched;
  logic        keep;

  assign searched = (LANES >= 18) | ~fit_band[0];
  assign keep = ~searched | band_invalid[fit_band[1:0]];

  // Products and differences of the scale fit
  logic signed [19:0] product_column_dh;
  logic signed [19:0] product_sums;
  logic [16:0]        product_square;
  logic [16:0]        product_column;
  logic signed [20:0] difference_xy;
  logic [17:0]        difference_xx;

  // FINE FIT TERMS

  // Band k + 1 clears the near sums only when its block row 1 starts, long after this fit has read them
  logic [19:0]        centre;
  logic [19:0]        left;
  logic [19:0]        right;
  logic [19:0]        above_side;
  logic [19:0]        below_side;
  logic [19:0]        high_x;
  logic [19:0]        low_x;
  logic [19:0]        high_y;
  logic [19:0]        high_rows;
  logic [20:0]        rise_y;
  logic signed [21:0] doubled_y;
  logic               fine_x;
  logic               fine_y;
  logic               weak_y;
  logic               small_x;

  // Sums 3 and 4 hold each side's trimmed sum plus its excluded row at (0, 0), so less C they give the rise
  // above the centre of the side's own three rows. dY takes the side of the higher trimmed sum, dv +1 on a tie.
  assign {below_side, above_side, right, left, centre} = near_sum;
  assign high_x = (left > right) ? left : right;
  assign low_x = (left > right) ? right : left;
  assign high_y = (above_side > below_side) ? above_side : below_side;
  assign high_rows = trimmed_difference[20] ? above_side : below_side;
  assign rise_y = {1'b0, high_rows} - {1'b0, centre};
  assign doubled_y = {trimmed_difference, 1'b0};

  // With the mean dv a row or more off, L, R and C compare the scan with the wrong reference rows, which matters
  // only where y moves the SAD at least a quarter as much as x. The rise in y covers three rows, so it is taken
  // 16 times against 3 times the rise in x.
  logic               mean_v;
  logic               weak_now;
  logic [21:0]        triple_x;
  logic [21:0]        triple_x_held;

  assign mean_v = (snapshot_dv < 10'(signed'({1'b0, snapshot_blocks}))) & (snapshot_dv > -10'(signed'({1'b0, snapshot_blocks})));
  assign triple_x = {2'b0, high_x - centre} + {1'b0, high_x - centre, 1'b0};
  assign weak_now = (high_y <= centre) | ({high_y - centre, 4'b0} < {2'b0, triple_x_held});

  // The x rise is tripled in PRODUCTS and compared in DIFFERENCES, to keep the adder and the compare in
  // separate cycles
  always_ff @(posedge clk) begin
    if (state == PRODUCTS) begin
      triple_x_held <= triple_x;
      fine_y <= ~snapshot_partial & mean_v & ~rise_y[20] & (rise_y != 21'd0);
      small_x <= {high_x - low_x, 3'b0} < {3'b0, high_x - centre};
    end
    if (state == DIFFERENCES) begin
      fine_x <= ~snapshot_partial & ~snapshot_far_h & (mean_v | weak_now) & (high_x > centre);
      weak_y <= weak_now;
    end
  end

  logic               divider_start;
  logic signed [31:0] divider_numerator;
  logic [19:0]        divider_denominator;
  logic               divider_busy;
  logic signed [31:0] divider_quotient;

  logic signed [31:0] step_x;
  logic signed [31:0] step_y;
  logic signed [31:0] step_s;
  logic signed [14:0] clamp_x;
  logic signed [8:0]  clamp_y;
  logic signed [18:0] clamp_s;
  logic signed [14:0] limited_x;
  logic signed [8:0]  limited_y;
  logic signed [18:0] limited_s;
  logic [3:0]         column_count;
  logic               apply_offset;
  logic               apply_scale;

  // Where y moves the SAD less than a quarter as much as x, the artwork is mostly slanted edges, whose X residual
  // misleads the fine dY, so dY comes from the step fit until the fine X reads within a quarter pixel
  logic settled_x;

  assign settled_x = fine_x & (step_x >= -32'sd1) & (step_x <= 32'sd1);

  always_comb begin
    column_count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      column_count = column_count + 4'(snapshot_columns[j]);
    end
  end

  // No correction without a valid block, whatever MIN_BLOCKS says
  assign apply_offset = config_tracker_apply & (snapshot_blocks != 6'd0) & (snapshot_blocks >= config_min_blocks);
  assign apply_scale = apply_offset & (column_count >= 4'd2);

  always_comb begin
    divider_start = 1'b0;
    divider_numerator = 32'sd0;
    divider_denominator = 20'd1;
    case (state)
      DIVIDE_X: begin
        divider_start = 1'b1;
        if (fine_x) begin
          divider_numerator = (32'(right) - 32'(left)) * 32'sd8;
          divider_denominator = high_x - centre;
        end else begin
          divider_numerator = -(32'(snapshot_dh) * 32'sd16);
          divider_denominator = 20'(snapshot_blocks);
        end
      end
      DIVIDE_Y: begin
        divider_start = 1'b1;
        if (fine_y & fine_x & (settled_x | ~weak_y)) begin
          // Half the side difference over the rise reads rows, so twice it reads lines
          divider_numerator = 32'(doubled_y);
          divider_denominator = rise_y[19:0];
        end else begin
          divider_numerator = -(32'(snapshot_dv) * 32'sd4);
          divider_denominator = 20'(snapshot_blocks);
        end
      end
      DIVIDE_S: begin
        divider_start = 1'b1;
        divider_numerator = 32'(difference_xy) * 32'sd1024;
        divider_denominator = 20'(difference_xx);
      end
      default: begin
      end
    endcase
  end

  tracker_divider u_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .start        (divider_start),
    .numerator    (divider_numerator),
    .denominator  (divider_denominator),
    .busy         (divider_busy),
    .quotient     (divider_quotient)
  );

  always_ff @(posedge clk) begin
    product_column_dh <= 20'(signed'({1'b0, snapshot_blocks})) * 20'(snapshot_column_dh);
    product_sums <= 20'(snapshot_column) * 20'(snapshot_dh);
    product_square <= 17'(snapshot_blocks) * 17'(snapshot_column_square);
    product_column <= 17'(20'(snapshot_column) * 20'(snapshot_column));
    difference_xy <= 21'(product_column_dh) - 21'(product_sums);
    difference_xx <= 18'(product_square) - 18'(product_column);
    if (state == WAIT_X && !divider_busy) begin
      step_x <= divider_quotient;
    end
    if (state == WAIT_Y && !divider_busy) begin
      step_y <= divider_quotient;
    end
    if (state == WAIT_S && !divider_busy) begin
      step_s <= -divider_quotient;
    end
    if (state == LIMIT) begin
      limited_x <= clamp_x;
      limited_y <= clamp_y;
      limited_s <= clamp_s;
    end
  end

  // UPDATE ARITHMETIC

  logic [1:0]         index_fit;
  logic [1:0]         index_next;
  logic [1:0]         index_new;
  logic signed [31:0] limit_x;
  logic signed [31:0] limit_s;
  logic signed [14:0] sum_x;
  logic signed [18:0] sum_s;
  logic signed [8:0]  drift_y;
  logic [13:0]        new_x;
  logic [16:0]        new_s;
  logic [7:0]         new_y;

  assign index_fit = fit_band[1:0];
  assign index_next = fit_band[1:0] + 2'd1;
  assign index_new = fit_band[1:0] + 2'd2;

  assign limit_x = signed'({22'd0, config_max_x_step});
  assign limit_s = signed'({20'd0, config_max_scale_step});

  // The fine X is held to one step, and dS waits for dY to read 0 and the fine X to read within a pixel
  logic signed [31:0] fit_x;
  logic signed [31:0] fit_s;

  // A fine X under a quarter pixel is not applied while dY reads two lines, because half a decimated row of y
  // residual moves slanted edges sideways by up to about that much
  logic far_y;

  assign far_y = (step_y >= 32'sd2) | (step_y <= -32'sd2);
  assign fit_x = ~fine_x ? step_x : (small_x & far_y) ? 32'sd0
               : (step_x > 32'sd16) ? 32'sd16 : (step_x < -32'sd16) ? -32'sd16 : step_x;
  // An X residual of more than a pixel moves blocks a step by their own detail, not by their column
  assign fit_s = ((step_y != 32'sd0) | (fine_x & ((fit_x > 32'sd4) | (fit_x < -32'sd4)))) ? 32'sd0 : step_s;

  assign clamp_x = 15'((fit_x > limit_x) ? limit_x : (fit_x < -limit_x) ? -limit_x : fit_x);
  assign clamp_y = 9'((step_y > 32'sd2) ? 32'sd2 : (step_y < -32'sd2) ? -32'sd2 : step_y);
  assign clamp_s = 19'((fit_s > limit_s) ? limit_s : (fit_s < -limit_s) ? -limit_s : fit_s);

  assign sum_x = 15'(signed'(band_x[index_fit])) + limited_x;
  assign sum_s = 19'(signed'({1'b0, band_s[index_fit]})) + limited_s;
  assign drift_y = 9'(signed'(band_y[index_fit])) + limited_y - 9'(signed'(band_y[index_next]));

  always_comb begin
    new_x = band_x[index_next];
    new_s = band_s[index_next];
    new_y = band_y[index_next];
    if (apply_offset) begin
      if (sum_x > 15'sd8191) begin
        new_x = 14'h1fff;
      end else if (sum_x < -15'sd8192) begin
        new_x = 14'h2000;
      end else begin
        new_x = 14'(sum_x);
      end
      if (drift_y > 9'sd2) begin
        new_y = band_y[index_next] + 8'd2;
      end else if (drift_y < -9'sd2) begin
        new_y = band_y[index_next] - 8'd2;
      end else begin
        new_y = band_y[index_next] + 8'(drift_y);
      end
    end
    if (apply_scale) begin
      if (sum_s > 19'sd131071) begin
        new_s = 17'h1ffff;
      end else if (sum_s < 19'sd0) begin
        new_s = 17'd0;
      end else begin
        new_s = 17'(sum_s);
      end
    end
  end

  // FIT STATE MACHINE

  logic fit_ready;

  assign fit_ready = (fit_band < band_count) & (flags_received > fit_band) & (~searched | (snapshot_valid & (7'(snapshot_band) == fit_band)));
  assign snapshot_taken = (state == WAIT_BAND) & fit_ready & searched;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= WAIT_BAND;
      fit_band <= 7'd0;
      status_fit <= 32'd0;
    end else if (label_start) begin
      state <= WAIT_BAND;
      fit_band <= 7'd0;
      status_fit <= 32'd0;
    end else begin
      case (state)
        WAIT_BAND: begin
          if (fit_ready) begin
            if (keep) begin
              fit_band <= fit_band + 7'd1;
            end else begin
              state <= PRODUCTS;
            end
          end
        end
        PRODUCTS: begin
          state <= DIFFERENCES;
        end
        DIFFERENCES: begin
          state <= (snapshot_blocks == 6'd0) ? LIMIT : DIVIDE_X;
        end
        DIVIDE_X: begin
          state <= WAIT_X;
        end
        WAIT_X: begin
          if (!divider_busy) begin
            state <= DIVIDE_Y;
          end
        end
        DIVIDE_Y: begin
          state <= WAIT_Y;
        end
        WAIT_Y: begin
          if (!divider_busy) begin
            state <= (column_count >= 4'd2) ? DIVIDE_S : LIMIT;
          end
        end
        DIVIDE_S: begin
          state <= WAIT_S;
        end
        WAIT_S: begin
          if (!divider_busy) begin
            state <= LIMIT;
          end
        end
        LIMIT: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= WAIT_BAND;
          fit_band <= fit_band + 7'd1;
          status_fit <= {15'd0, 1'b1, 2'd0, fit_band[5:0], 2'd0, snapshot_blocks};
        end
        default: begin
          state <= WAIT_BAND;
        end
      endcase
    end
  end

  // Bands 0 and 1 run on the initial values, band k + 2 on the outcome of band k
  always_ff @(posedge clk) begin
    if (label_start) begin
      band_x[0] <= config_initial_x_offset;
      band_x[1] <= config_initial_x_offset;
      band_s[0] <= config_initial_scale;
      band_s[1] <= config_initial_scale;
      band_y[0] <= 8'd0;
      band_y[1] <= 8'd0;
    end else if (state == WAIT_BAND && fit_ready && keep) begin
      band_x[index_new] <= band_x[index_next];
      band_s[index_new] <= band_s[index_next];
      band_y[index_new] <= band_y[index_next];
    end else if (state == UPDATE) begin
      band_x[index_new] <= new_x;
      band_s[index_new] <= new_s;
      band_y[index_new] <= new_y;
    end
  end

  // VALUES FOR THE RENDERER

  // The band shown moves on right after the renderer has latched it at period 64k
  logic [6:0] shown_band;
  logic [1:0] index_shown;
  logic [1:0] index_before;

  assign index_shown = shown_band[1:0];
  assign index_before = shown_band[1:0] - 2'd1;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shown_band <= 7'd1;
    end else if (label_start) begin
      shown_band <= 7'd1;
    end else if (period_start & (period_index == {1'b0, shown_band, 6'b0})) begin
      shown_band <= shown_band + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      next_x_offset <= 14'd0;
      next_scale <= 17'd0;
      next_y_step <= 3'd0;
    end else begin
      next_x_offset <= band_x[index_shown];
      next_scale <= band_s[index_shown];
      next_y_step <= 3'(band_y[index_shown] - band_y[index_before]);
    end
  end

endmodule
