// Deposit walk: places each active edge on the line and issues its deposits into the slot schedule.
module deposit_walk (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        label_active,
  input  logic        period_start,
  input  logic        walk_start,
  input  logic        line_blank,
  input  logic [8:0]  entry_count,     // entries written to the side of the walk
  input  logic        entry_final,
  input  logic        read_grant,
  input  logic [13:0] x_offset,
  input  logic [16:0] scale,
  input  logic        slot_issue,
  input  logic        schedule_start,
  input  logic        schedule_end,
  output logic        table_read,
  output logic [7:0]  table_index,
  input  logic [42:0] table_entry,     // winding, x and slope of the entry read
  output logic        reads_done,
  output logic [1:0]  deposit_overrun, // overrun events found in this cycle
  output logic        previous_overrun,
  input  logic        overrun_taken,
  output logic        deposit_request,
  output logic [1:0]  deposit_enable,
  output logic [7:0]  deposit_address_even,
  output logic [7:0]  deposit_address_odd,
  output logic [71:0] deposit_amount,
  output logic        deposit_negative
);

  localparam int SUBROWS = 16;
  localparam int BUFFER_DEPTH = 4;

  // WALK OF THE PERIOD

  // Tags count periods modulo 4, so the walks of two periods can share the pipeline.
  logic [1:0]  walk_tag;
  logic        walk_blank;
  logic        next_blank;
  logic [1:0]  values_tag;         // walk that x_offset and scale belong to
  logic [8:0]  read_index;
  logic [1:0]  overrun;            // by tag bit 0
  logic [13:0] x_offset_before;
  logic [16:0] scale_before;
  logic [1:0]  read_delay;
  logic [1:0]  read_tag [2];
  logic [1:0]  read_first;         // first entry of its walk
  logic [3:0]  in_flight;
  logic        read_wanted;
  logic [8:0]  reads_left;
  logic        arrival;
  logic [8:0]  walk_placed;        // entries of the walk that have left stage 3
  logic [9:0]  walk_slots;         // first free slot of the walk, 256 and above once its slots are spoken for
  logic [9:0]  read_bound;         // entries from this index on lie past slot 256
  logic        bound_reached;
  logic        reported;           // the previous walk's flag has been given
  logic        unread_past;
  logic [1:0]  overrun_found;
  logic [1:0]  overrun_set;
  logic        drop_now;           // entries of drop_tag still in flight lie past slot 256
  logic [1:0]  drop_tag;
  logic        filler_now;         // stage 3 holds the entry that takes the walk's last slot
  logic        full_loaded;        // the entry last loaded took its walk's last slot
  logic        m1_drop;
  logic        m2_drop;
  logic        head_drop;
  logic        arrival_drop;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_tag <= 2'd0;
      walk_blank <= 1'b1;
      next_blank <= 1'b1;
      values_tag <= 2'd0;
      read_index <= 9'd0;
      read_delay <= 2'b00;
    end else if (!label_active) begin
      walk_tag <= 2'd0;
      walk_blank <= 1'b1;
      next_blank <= 1'b1;
      values_tag <= 2'd0;
      read_index <= 9'd0;
      read_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], table_read};
      if (period_start) begin
        next_blank <= line_blank;
        values_tag <= walk_tag + 2'd1;
      end
      if (walk_start) begin
        walk_tag <= walk_tag + 2'd1;
        walk_blank <= next_blank;
        read_index <= 9'd0;
      end else if (table_read) begin
        read_index <= read_index + 9'd1;
      end
    end
  end

  // The previous walk may still have entries in the pipeline, and they keep its X and S
  always_ff @(posedge clk) begin
    read_tag[0] <= walk_tag;
    read_tag[1] <= read_tag[0];
    read_first <= {read_first[0], read_index == 9'd0};
    if (period_start) begin
      x_offset_before <= x_offset;
      scale_before <= scale;
    end
  end

  // Every entry takes at least one slot, so the entries past the free slots of the walk's entries in flight
  // are known to lie past slot 256 without being read. Reads stop there, and once every buffer place is
  // spoken for, so that a stalled pipeline has room for every read issued.
  assign read_bound = (walk_slots[9:8] != 2'b00) ? {1'b0, walk_placed}
                                                 : {1'b0, walk_placed} + (10'd256 - walk_slots);
  assign bound_reached = ({1'b0, read_index} >= read_bound);
  assign read_wanted = label_active & ~walk_start & ~walk_blank & ~bound_reached
                     & (read_index < entry_count) & (in_flight < 4'(BUFFER_DEPTH + 3));
  assign table_read = read_wanted & read_grant;
  assign table_index = read_index[7:0];
  assign arrival = read_delay[1];

  // The walk runs on for two cycles after period_start, while its side is not yet written by the next carry walk,
  // so its last two reads may be left to those cycles.
  assign reads_left = entry_count - read_index - {8'd0, table_read};
  assign reads_done = walk_blank
                    | (entry_final & ((reads_left == 9'd0) | ((reads_left <= 9'd2) & (in_flight <= 4'(BUFFER_DEPTH)))
                                     | bound_reached));

  // ENTRY BUFFER

  logic [45:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [2:0]  buffer_drops;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;
  logic        stage_valid;
  logic [45:0] stage_entry;        // first, tag, winding, x and slope
  logic        m1_valid;
  logic        m2_valid;
  logic        m3_valid;
  logic        m1_free;
  logic        m1_load;
  logic        m1_move;
  logic        m2_free;
  logic        m2_move;
  logic        m3_free;
  logic        m3_move;

  // Entries behind the one that takes a walk's last slot leave from every stage at once, so that the next walk's
  // first entry reaches stage 3 before the window ends
  // The entries of one walk are contiguous from the head, so those of drop_tag all leave in one cycle
  always_comb begin
    buffer_drops = 3'd0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (drop_now && 3'(i) < buffer_count && buffer[buffer_head + 2'(i)][44:43] == drop_tag) begin
        buffer_drops = buffer_drops + 3'd1;
      end
    end
  end

  assign head_drop = (buffer_drops != 3'd0);
  assign arrival_drop = arrival & drop_now & (read_tag[1] == drop_tag);
  assign stage_valid = (buffer_count != 3'd0) ? ~head_drop : (arrival & ~arrival_drop);
  assign stage_entry = (buffer_count != 3'd0) ? buffer[buffer_head] : {read_first[1], read_tag[1], table_entry};
  assign m1_load = stage_valid & m1_free;
  assign buffer_pop = (buffer_count != 3'd0) & m1_free & ~head_drop;
  assign buffer_push = arrival & ~arrival_drop & ((buffer_count != 3'd0) | ~m1_free);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
    end else if (!label_active) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      buffer_head <= buffer_head + 2'(buffer_drops) + {1'b0, buffer_pop};
      buffer_count <= buffer_count + {2'b0, buffer_push} - {2'b0, buffer_pop} - buffer_drops;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= {read_first[1], read_tag[1], table_entry};
    end
  end

  always_comb begin
    in_flight = {3'b0, read_delay[0]} + {3'b0, read_delay[1]} + {1'b0, buffer_count}
              + {3'b0, m1_valid} + {3'b0, m2_valid} + {3'b0, m3_valid};
  end

  // STAGE 1: PARTIAL PRODUCTS

  logic               stage_current;
  logic [16:0]        stage_scale;
  logic signed [24:0] x_relative;
  logic signed [17:0] slope;
  logic signed [34:0] m1_x_low;
  logic signed [33:0] m1_x_high;
  logic signed [27:0] m1_slope_low;
  logic signed [26:0] m1_slope_high;
  logic               m1_negative;
  logic [1:0]         m1_tag;
  logic               m1_first;
  logic [13:0]        m1_x_offset;

  assign stage_current = (stage_entry[44:43] == values_tag);
  assign stage_scale = stage_current ? scale : scale_before;
  assign x_relative = $signed({stage_entry[41], stage_entry[41:18]}) - 25'sh100000;
  assign slope = $signed(stage_entry[17:0]);

  always_ff @(posedge clk) begin
    if (m1_load) begin
      m1_x_low <= x_relative * $signed({1'b0, stage_scale[8:0]});
      m1_x_high <= x_relative * $signed({1'b0, stage_scale[16:9]});
      m1_slope_low <= slope * $signed({1'b0, stage_scale[8:0]});
      m1_slope_high <= slope * $signed({1'b0, stage_scale[16:9]});
      m1_negative <= ~stage_entry[42];
      m1_tag <= stage_entry[44:43];
      m1_first <= stage_entry[45];
      m1_x_offset <= stage_current ? x_offset : x_offset_before;
    end
  end

  // STAGE 2: SCALED POSITION AND SLOPE

  logic signed [42:0] x_product;
  logic signed [35:0] slope_product;
  logic signed [29:0] m2_position;
  logic signed [20:0] m2_slope;
  logic               m2_negative;
  logic [1:0]         m2_tag;
  logic               m2_first;

  assign x_product = ($signed({m1_x_high, 9'b0})) + 43'(m1_x_low);
  assign slope_product = ($signed({m1_slope_high, 9'b0})) + 36'(m1_slope_low);

  always_ff @(posedge clk) begin
    if (m1_move) begin
      m2_position <= 30'sh100000 + 30'(x_product >>> 15) + $signed({{8{m1_x_offset[13]}}, m1_x_offset, 8'b0});
      m2_slope <= 21'(slope_product >>> 15);
      m2_negative <= m1_negative;
      m2_tag <= m1_tag;
      m2_first <= m1_first;
    end
  end

  // STAGE 3: SUB-ROW POSITIONS

  logic [11:0]        m3_pixel [SUBROWS];       // kj clamped to 0 and saturated at 4095
  logic [3:0]         m3_fraction [SUBROWS];
  logic               m3_negative;
  logic [1:0]         m3_tag;
  logic               m3_first;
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

  logic [11:0] next_pixel [SUBROWS];
  logic [3:0]  next_fraction [SUBROWS];

  always_comb begin
    for (int j = 0; j < SUBROWS; j++) begin
      logic signed [29:0] sum;
      logic signed [18:0] sixteenth;
      sum = subrow_base + (subrow_step[j >> 2] <<< 2) + subrow_step[j & 3];
      sixteenth = 19'(sum >>> 11);
      if (sixteenth < 0) begin
        next_pixel[j] = 12'd0;
        next_fraction[j] = 4'd0;
      end else begin
        next_pixel[j] = (sixteenth[18:16] != 3'd0) ? 12'd4095 : sixteenth[15:4];
        next_fraction[j] = sixteenth[3:0];
      end
    end
  end

  // ENTRY SUMMARY
  // Taken from the sub-rows as they enter stage 3 and held with them, so that the slot count that steers
  // the pipeline comes from a register and not from the sub-row positions.

  logic        first_lower;
  logic        past_line;            // min(k0, k15) beyond pixel 2047: no deposit
  logic [11:0] pixel_max;
  logic [8:0]  next_word_low;
  logic [8:0]  word_high;
  logic [8:0]  next_count;
  logic [8:0]  word_low;
  logic [8:0]  deposit_count;
  logic [11:0] base_pixel;

  // hi >> 2 is taken as (kmax >> 2) plus the carry of kmax + 1 out of its two low bits
  always_comb begin
    first_lower = (next_pixel[0] <= next_pixel[SUBROWS-1]);
    past_line = first_lower ? next_pixel[0][11] : next_pixel[SUBROWS-1][11];
    next_word_low = first_lower ? next_pixel[0][10:2] : next_pixel[SUBROWS-1][10:2];
    pixel_max = first_lower ? next_pixel[SUBROWS-1] : next_pixel[0];
    if (pixel_max >= 12'd2047) begin
      word_high = 9'd511;
    end else begin
      word_high = pixel_max[10:2] + {8'd0, &pixel_max[1:0]};
    end
    next_count = past_line ? 9'd0 : ((word_high - next_word_low) >> 1) + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (m2_move) begin
      m3_negative <= m2_negative;
      m3_tag <= m2_tag;
      m3_first <= m2_first;
      for (int j = 0; j < SUBROWS; j++) begin
        m3_pixel[j] <= next_pixel[j];
        m3_fraction[j] <= next_fraction[j];
      end
      word_low <= next_word_low;
      deposit_count <= next_count;
    end
  end

  assign base_pixel = {1'b0, word_low, 2'b00};

  // SLOT SCHEDULE

  logic [1:0] schedule_tag;
  logic       schedule_open;
  logic [1:0] issue_tag;
  logic       issue_open;

  assign issue_tag = schedule_start ? schedule_tag + 2'd1 : schedule_tag;
  assign issue_open = schedule_start | schedule_open;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      schedule_tag <= 2'd0;
      schedule_open <= 1'b0;
    end else if (!label_active) begin
      schedule_tag <= 2'd0;
      schedule_open <= 1'b0;
    end else begin
      if (schedule_start) begin
        schedule_tag <= schedule_tag + 2'd1;
      end
      if (schedule_end) begin
        schedule_open <= 1'b0;
      end else if (schedule_start) begin
        schedule_open <= 1'b1;
      end
    end
  end

  // CURRENT ENTRY

  // Slots are counted per walk as entries enter, so an entry knows at once how many of its deposits fit.
  // An entry that deposits nothing, or whose deposits all fall past slot 256, leaves without waiting for a slot.
  logic       current_valid;
  logic [1:0] current_tag;
  logic [8:0] current_start;       // first slot, 256 when past the end
  logic [8:0] current_count;       // 0 for an entry that makes no deposit
  logic [7:0] current_deposit;     // q of the next deposit
  logic [8:0] current_high [SUBROWS];
  logic [2:0] current_low [SUBROWS];
  logic [3:0] current_fraction [SUBROWS];
  logic       current_negative;
  logic       current_parity;
  logic [8:0] current_address_even;
  logic [7:0] current_address_odd;
  logic [8:0] slots_left;
  logic [8:0] current_limit;
  logic [9:0] next_start;
  logic [8:0] load_start;
  logic       current_late;
  logic       current_issue;
  logic       consume;
  logic       issue_deposit;
  logic       current_load;
  logic       current_dropped;
  logic [1:0] window_distance;     // windows opened since the current entry's own
  logic       m3_past;             // starts past slot 256
  logic [9:0] m3_next;

  always_comb begin
    slots_left = 9'd256 - current_start;
    current_limit = (current_count > slots_left) ? slots_left : current_count;
    next_start = {1'b0, current_start} + ((current_count == 9'd0) ? 10'd1 : {1'b0, current_count});
    if (m3_first) begin
      load_start = 9'd0;
    end else begin
      load_start = next_start[9:8] != 2'b00 ? 9'd256 : next_start[8:0];
    end
  end

  // An entry is late once its window has closed or a later one has opened, also in the cycle that opens it
  assign window_distance = schedule_tag - current_tag;
  assign current_late = ((window_distance == 2'd0) & (~schedule_open | schedule_start))
                      | (window_distance == 2'd1) | (window_distance == 2'd2);
  assign current_issue = slot_issue & issue_open & (current_tag == issue_tag);
  assign issue_deposit = current_valid & (current_limit != 9'd0) & ~current_late & current_issue;
  assign consume = current_valid & ((current_limit == 9'd0) | current_late
                 | (issue_deposit & ({1'b0, current_deposit} + 9'd1 == current_limit)));
  assign current_dropped = (current_count > current_limit) | (current_late & (current_limit != 9'd0));
  // An entry past slot 256 leaves stage 3 at once, so that it waits neither for the entry ahead nor for a window
  assign m3_past = m3_valid & ~m3_first & (next_start[9:8] != 2'b00);
  assign m3_next = {1'b0, load_start} + ((deposit_count == 9'd0) ? 10'd1 : {1'b0, deposit_count});
  assign current_load = m3_valid & ~m3_past & (~current_valid | consume);

  assign m3_move = current_load | m3_past;
  assign filler_now = m3_valid & ~m3_past & (m3_next[9:8] != 2'b00);
  assign drop_now = filler_now | full_loaded;
  assign drop_tag = filler_now ? m3_tag : current_tag;
  assign m2_drop = m2_valid & drop_now & (m2_tag == drop_tag);
  assign m1_drop = m1_valid & drop_now & (m1_tag == drop_tag);

  assign m3_free = ~m3_valid | m3_move;
  assign m2_move = m2_valid & ~m2_drop & m3_free;
  assign m2_free = ~m2_valid | m2_move | m2_drop;
  assign m1_move = m1_valid & ~m1_drop & m2_free;
  assign m1_free = ~m1_valid | m1_move | m1_drop;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      current_valid <= 1'b0;
      current_tag <= 2'd0;
      current_start <= 9'd0;
      current_count <= 9'd0;
      overrun <= 2'b00;
      full_loaded <= 1'b0;
      reported <= 1'b0;
      walk_placed <= 9'd0;
      walk_slots <= 10'd0;
    end else if (!label_active) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      current_valid <= 1'b0;
      current_tag <= 2'd0;
      current_start <= 9'd0;
      current_count <= 9'd0;
      overrun <= 2'b00;
      full_loaded <= 1'b0;
      reported <= 1'b0;
      walk_placed <= 9'd0;
      walk_slots <= 10'd0;
    end else begin
      m1_valid <= m1_load | (m1_valid & ~m1_move & ~m1_drop);
      m2_valid <= m1_move | (m2_valid & ~m2_move & ~m2_drop);
      m3_valid <= m2_move | (m3_valid & ~m3_move);
      // Tags come round every four walks, so a walk that takes the last loaded entry's tag clears the mark
      if (current_load) begin
        full_loaded <= (m3_next[9:8] != 2'b00);
      end else if (walk_start && walk_tag + 2'd1 == current_tag) begin
        full_loaded <= 1'b0;
      end
      current_valid <= current_load | (current_valid & ~consume);
      if (current_load) begin
        current_tag <= m3_tag;
        current_start <= load_start;
        current_count <= deposit_count;
      end
      if (walk_start) begin
        walk_placed <= 9'd0;
        walk_slots <= 10'd0;
      end else if (m3_move && m3_tag == walk_tag) begin
        walk_placed <= walk_placed + 9'd1;
        walk_slots <= m3_past ? 10'd256 : m3_next;
      end
      if (walk_start) begin
        reported <= 1'b0;
      end else if (overrun_taken) begin
        reported <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (overrun_set[b]) begin
          overrun[b] <= 1'b1;
        end else if (overrun_taken && walk_tag[0] != b[0]) begin
          overrun[b] <= 1'b0;
        end
      end
    end
  end

  // OVERRUN EVENTS

  // A walk overruns when an entry starts past slot 256 or a deposit is dropped. The flag of the previous walk
  // is reported 24 cycles into the next period and takes nothing after that.
  assign unread_past = ~walk_blank & entry_final & bound_reached & (read_index < entry_count);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      overrun_found[b] = (consume & current_dropped & (current_tag[0] == b[0]))
                       | ((m1_drop | m2_drop | head_drop | arrival_drop) & (drop_tag[0] == b[0]))
                       | (m3_past & (m3_tag[0] == b[0]))
                       | (unread_past & (walk_tag[0] == b[0]));
      overrun_set[b] = label_active & overrun_found[b] & ~overrun[b]
                     & ((walk_tag[0] == b[0]) | ~(reported | overrun_taken));
    end
  end

  assign deposit_overrun = {1'b0, overrun_set[0]} + {1'b0, overrun_set[1]};
  assign previous_overrun = overrun[~walk_tag[0]];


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
  logic [3:0][8:0] pixel_amount;
  logic [3:0][8:0] first_amount;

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
