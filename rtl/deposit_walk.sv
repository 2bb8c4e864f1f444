// Deposit walk: places each active edge on the line and issues its deposits into the slot schedule.
module deposit_walk (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [8:0]  entry_total,
  input  logic        odd_cycle,
  input  logic [13:0] x_offset,
  input  logic [16:0] scale,
  output logic        table_read,
  output logic [7:0]  table_index,
  input  logic [42:0] table_entry,     // winding, x and slope of the entry read
  output logic        walk_done,
  output logic        deposit_overrun,
  output logic        deposit_request,
  output logic [1:0]  deposit_enable,
  output logic [7:0]  deposit_address_even,
  output logic [7:0]  deposit_address_odd,
  output logic [71:0] deposit_amount,
  output logic        deposit_negative
);

  localparam int SUBROWS = 16;

  // WALK STATE

  logic       walk_active;
  logic [8:0] read_index;
  logic [1:0] read_delay;
  logic [9:0] schedule_cycle;      // cycles since period_start, saturating
  logic       issue_cycle;
  logic       slots_over;
  logic       overrun_seen;
  logic       m1_valid;
  logic       m2_valid;
  logic       m3_valid;
  logic       current_valid;
  logic [2:0] in_flight;
  logic       issue_deposit;
  logic       consume;
  logic       current_load;
  logic       m3_free;
  logic       m2_move;
  logic       m2_free;
  logic       m1_move;
  logic       arrival;

  // CURRENT ENTRY

  logic [8:0] current_high [SUBROWS];
  logic [2:0] current_low [SUBROWS];
  logic [3:0] current_fraction [SUBROWS];
  logic       current_negative;
  logic       current_parity;
  logic [8:0] current_count;       // 0 for an entry that makes no deposit
  logic [7:0] current_deposit;     // q of the next deposit
  logic [8:0] current_address_even;
  logic [7:0] current_address_odd;
  logic       current_last;

  // TABLE READS

  always_comb begin
    in_flight = {2'b0, read_delay[0]} + {2'b0, read_delay[1]} + {2'b0, m1_valid}
              + {2'b0, m2_valid} + {2'b0, m3_valid};
  end

  // Reads stop while three entries are under way, so a stalled pipeline still has room for every read issued
  assign table_read = walk_active & odd_cycle & (read_index < entry_total) & (in_flight < 3'd3);
  assign table_index = read_index[7:0];
  assign arrival = read_delay[1];

  assign walk_done = ~walk_active | ((read_index == entry_total) & (read_delay == 2'b00)
                   & ~m1_valid & ~m2_valid & ~m3_valid & ~current_valid);

  // PIPELINE FLOW

  // Slot s is decided in period cycle 2s + 7, one cycle ahead of its bank read in window cycle 2s
  assign issue_cycle = walk_active & ~period_start & schedule_cycle[0] & (schedule_cycle >= 10'd7)
                     & (schedule_cycle <= 10'd517);
  assign slots_over = walk_active & ~period_start & (schedule_cycle > 10'd517);
  assign current_last = (current_count == 9'd0) | ({1'b0, current_deposit} + 9'd1 == current_count);
  assign consume = current_valid & ((issue_cycle & current_last) | slots_over);
  assign issue_deposit = issue_cycle & current_valid & (current_count != 9'd0);
  assign current_load = m3_valid & (~current_valid | consume);
  assign m3_free = ~m3_valid | current_load;
  assign m2_move = m2_valid & m3_free;
  assign m2_free = ~m2_valid | m2_move;
  assign m1_move = m1_valid & m2_free;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_active <= 1'b0;
      read_index <= 9'd0;
      read_delay <= 2'b00;
      schedule_cycle <= 10'd0;
      overrun_seen <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (!label_active) begin
      walk_active <= 1'b0;
      read_index <= 9'd0;
      read_delay <= 2'b00;
      schedule_cycle <= 10'd0;
      overrun_seen <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], table_read};
      if (period_start) begin
        walk_active <= 1'b1;
        read_index <= 9'd0;
        schedule_cycle <= 10'd1;
        overrun_seen <= 1'b0;
      end else begin
        if (table_read) begin
          read_index <= read_index + 9'd1;
        end
        if (schedule_cycle != 10'd1023) begin
          schedule_cycle <= schedule_cycle + 10'd1;
        end
        if (slots_over & current_valid & (current_count != 9'd0)) begin
          overrun_seen <= 1'b1;
        end
      end
      m1_valid <= arrival | (m1_valid & ~m1_move);
      m2_valid <= m1_move | (m2_valid & ~m2_move);
      m3_valid <= m2_move | (m3_valid & ~current_load);
      current_valid <= current_load | (current_valid & ~consume);
    end
  end

  assign deposit_overrun = label_active & slots_over & current_valid & (current_count != 9'd0) & ~overrun_seen;

  // STAGE 1: PARTIAL PRODUCTS

  logic signed [24:0] x_relative;
  logic signed [17:0] slope;
  logic signed [34:0] m1_x_low;
  logic signed [33:0] m1_x_high;
  logic signed [27:0] m1_slope_low;
  logic signed [26:0] m1_slope_high;
  logic               m1_negative;

  assign x_relative = $signed({table_entry[41], table_entry[41:18]}) - 25'sh100000;
  assign slope = $signed(table_entry[17:0]);

  always_ff @(posedge clk) begin
    if (arrival) begin
      m1_x_low <= x_relative * $signed({1'b0, scale[8:0]});
      m1_x_high <= x_relative * $signed({1'b0, scale[16:9]});
      m1_slope_low <= slope * $signed({1'b0, scale[8:0]});
      m1_slope_high <= slope * $signed({1'b0, scale[16:9]});
      m1_negative <= ~table_entry[42];
    end
  end

  // STAGE 2: SCALED POSITION AND SLOPE

  logic signed [42:0] x_product;
  logic signed [35:0] slope_product;
  logic signed [29:0] m2_position;
  logic signed [20:0] m2_slope;
  logic               m2_negative;

  assign x_product = ($signed({m1_x_high, 9'b0})) + 43'(m1_x_low);
  assign slope_product = ($signed({m1_slope_high, 9'b0})) + 36'(m1_slope_low);

  always_ff @(posedge clk) begin
    if (m1_move) begin
      m2_position <= 30'sh100000 + 30'(x_product >>> 15) + $signed({{8{x_offset[13]}}, x_offset, 8'b0});
      m2_slope <= 21'(slope_product >>> 15);
      m2_negative <= m1_negative;
    end
  end

  // STAGE 3: SUB-ROW POSITIONS

  logic [11:0]        m3_pixel [SUBROWS];       // kj clamped to 0 and saturated at 4095
  logic [3:0]         m3_fraction [SUBROWS];
  logic               m3_negative;
  logic signed [24:0] position;
  logic signed [29:0] subrow_base;
  logic signed [29:0] subrow_step [4];

  // Sub-row j sits at xt + ((st * (2j + 1)) >>> 5); both shifts fold into one floor of the whole sum.
  // A position beyond -2^20 or 2^23 puts every sub-row off the line, so it is clamped to keep the sums narrow.
  always_comb begin
    if (m2_position < -30'sd1048576) begin
      position = -25'sd1048576;
    end else if (m2_position > 30'sd8388607) begin
      position = 25'sd8388607;
    end else begin
      position = 25'(m2_position);
    end
    subrow_base = 30'($signed({position, 5'b0})) + 30'(m2_slope);
    subrow_step[0] = 30'sd0;
    subrow_step[1] = 30'($signed({m2_slope, 1'b0}));
    subrow_step[2] = 30'($signed({m2_slope, 2'b0}));
    subrow_step[3] = subrow_step[1] + subrow_step[2];
  end

  always_ff @(posedge clk) begin
    if (m2_move) begin
      m3_negative <= m2_negative;
      for (int j = 0; j < SUBROWS; j++) begin
        logic signed [29:0] sum;
        logic signed [18:0] sixteenth;
        sum = subrow_base + (subrow_step[j >> 2] <<< 2) + subrow_step[j & 3];
        sixteenth = 19'(sum >>> 11);
        if (sixteenth < 0) begin
          m3_pixel[j] <= 12'd0;
          m3_fraction[j] <= 4'd0;
        end else begin
          m3_pixel[j] <= (sixteenth[18:16] != 3'd0) ? 12'd4095 : sixteenth[15:4];
          m3_fraction[j] <= sixteenth[3:0];
        end
      end
    end
  end

  // ENTRY SUMMARY

  logic        first_lower;
  logic        past_line;            // min(k0, k15) beyond pixel 2047: no deposit
  logic [11:0] pixel_max;
  logic [8:0]  word_low;
  logic [8:0]  word_high;
  logic [8:0]  deposit_count;
  logic [11:0] base_pixel;

  // hi >> 2 is taken as (kmax >> 2) plus the carry of kmax + 1 out of its two low bits
  always_comb begin
    first_lower = (m3_pixel[0] <= m3_pixel[SUBROWS-1]);
    past_line = first_lower ? m3_pixel[0][11] : m3_pixel[SUBROWS-1][11];
    word_low = first_lower ? m3_pixel[0][10:2] : m3_pixel[SUBROWS-1][10:2];
    pixel_max = first_lower ? m3_pixel[SUBROWS-1] : m3_pixel[0];
    if (pixel_max >= 12'd2047) begin
      word_high = 9'd511;
    end else begin
      word_high = pixel_max[10:2] + {8'd0, &pixel_max[1:0]};
    end
    deposit_count = past_line ? 9'd0 : ((word_high - word_low) >> 1) + 9'd1;
    base_pixel = {1'b0, word_low, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      for (int j = 0; j < SUBROWS; j++) begin
        logic [11:0] relative;
        relative = m3_pixel[j] - base_pixel;
        current_high[j] <= relative[11:3];
        current_low[j] <= relative[2:0];
        current_fraction[j] <= m3_fraction[j];
      end
      current_negative <= m3_negative;
      current_parity <= word_low[0];
      current_count <= deposit_count;
      current_deposit <= 8'd0;
      current_address_odd <= word_low[8:1];
      current_address_even <= {1'b0, word_low[8:1]} + {8'b0, word_low[0]};
    end else if (issue_deposit) begin
      current_deposit <= current_deposit + 8'd1;
      current_address_odd <= current_address_odd + 8'd1;
      current_address_even <= current_address_even + 9'd1;
    end
  end

  // SUB-ROW MATCH

  logic       d0_negative;
  logic       d0_parity;
  logic       d0_hit [SUBROWS];
  logic       d0_wrap [SUBROWS];
  logic [2:0] d0_low [SUBROWS];
  logic [3:0] d0_fraction [SUBROWS];
  logic       second_half;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      deposit_request <= 1'b0;
      second_half <= 1'b0;
    end else begin
      deposit_request <= issue_deposit & label_active;
      second_half <= deposit_request;
    end
  end

  // A sub-row one pixel left of the pair (dj = -1) still puts its fraction on pixel 0
  always_ff @(posedge clk) begin
    if (issue_deposit) begin
      deposit_enable <= {1'b1, ~current_address_even[8]};
      deposit_address_even <= current_address_even[7:0];
      deposit_address_odd <= current_address_odd;
      d0_negative <= current_negative;
      d0_parity <= current_parity;
      for (int j = 0; j < SUBROWS; j++) begin
        d0_hit[j] <= (current_high[j] == {1'b0, current_deposit});
        d0_wrap[j] <= (current_deposit != 8'd0) && (current_high[j] == {1'b0, current_deposit - 8'd1})
                   && (current_low[j] == 3'd7);
        d0_low[j] <= current_low[j];
        d0_fraction[j] <= current_fraction[j];
      end
    end
  end

  // PIXEL AMOUNTS

  // One adder set serves pixels 0 to 3 in the request cycle and pixels 4 to 7 in the next
  logic [4:0] term [4][SUBROWS];
  logic [5:0] pair_sum [4][8];
  logic [6:0] quad_sum [4][4];
  logic [7:0] octet_sum [4][2];
  logic [8:0] pixel_amount [4];
  logic [8:0] first_amount [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < SUBROWS; j++) begin
        logic [2:0] pixel;
        pixel = {second_half, 2'(i)};
        if (d0_hit[j] && d0_low[j] == pixel) begin
          term[i][j] = 5'd16 - {1'b0, d0_fraction[j]};
        end else if (d0_hit[j] && pixel != 3'd0 && d0_low[j] == pixel - 3'd1) begin
          term[i][j] = {1'b0, d0_fraction[j]};
        end else if (d0_wrap[j] && pixel == 3'd0) begin
          term[i][j] = {1'b0, d0_fraction[j]};
        end else begin
          term[i][j] = 5'd0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 8; k++) begin
        pair_sum[i][k] = {1'b0, term[i][2*k]} + {1'b0, term[i][2*k+1]};
      end
      for (int k = 0; k < 4; k++) begin
        quad_sum[i][k] = {1'b0, pair_sum[i][2*k]} + {1'b0, pair_sum[i][2*k+1]};
      end
      for (int k = 0; k < 2; k++) begin
        octet_sum[i][k] = {1'b0, quad_sum[i][2*k]} + {1'b0, quad_sum[i][2*k+1]};
      end
      pixel_amount[i] = {1'b0, octet_sum[i][0]} + {1'b0, octet_sum[i][1]};
    end
  end

  // Lanes 0 to 3 go to the even-word bank; an odd first word puts pixels 0 to 3 in the odd bank
  always_ff @(posedge clk) begin
    if (deposit_request) begin
      first_amount <= pixel_amount;
    end
    if (second_half) begin
      deposit_negative <= d0_negative;
      for (int l = 0; l < 4; l++) begin
        deposit_amount[9*l +: 9] <= d0_parity ? pixel_amount[l] : first_amount[l];
        deposit_amount[9*(l + 4) +: 9] <= d0_parity ? first_amount[l] : pixel_amount[l];
      end
    end
  end

endmodule
