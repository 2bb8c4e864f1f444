// Active edge table with the carry walk, the line bookkeeping and the overrun rules.
module edge_stepper (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic [6:0]  config_band_count,
  input  logic [13:0] config_initial_x_offset,
  input  logic [16:0] config_initial_scale,
  input  logic [13:0] next_x_offset,
  input  logic [16:0] next_scale,
  input  logic [2:0]  next_y_step,
  output logic        store_read,
  output logic        store_read_side,
  output logic [8:0]  store_read_address,
  input  logic [63:0] store_read_first,
  input  logic [63:0] store_read_second,
  output logic        store_claim_next,
  output logic        store_move,
  output logic        store_move_side,
  output logic [8:0]  store_move_address,
  output logic [63:0] store_move_data,
  input  logic [1:0]  side_loaded,
  input  logic [9:0]  side_count0,
  input  logic [9:0]  side_count1,
  input  logic [11:0] side_drop_end0,
  input  logic [11:0] side_drop_end1,
  output logic [1:0]  side_release,
  input  logic        edge_overrun,
  input  logic        slot_issue,
  input  logic        schedule_start,
  input  logic        schedule_end,
  output logic        deposit_request,
  output logic [1:0]  deposit_enable,
  output logic [7:0]  deposit_address_even,
  output logic [7:0]  deposit_address_odd,
  output logic [71:0] deposit_amount,
  output logic        deposit_negative,
  output logic        walks_done,
  output logic        previous_period_invalid,
  output logic [13:0] status_x_offset,
  output logic [7:0]  status_y_offset,
  output logic [16:0] status_scale,
  output logic [15:0] status_overrun_count,
  input  logic [1:0]  bist_select,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [1:0]  bist_mismatch
);

  // LINE BOOKKEEPING

  logic [6:0]  band_count;
  logic [13:0] art_line;             // a(n)
  logic [13:0] target_line;          // a(n + 1)
  logic [1:0]  step;                 // m(n)
  logic [1:0]  step_next;
  logic [2:0]  boundary_step;        // d of the coming band boundary
  logic        table_side;           // side holding line a(n)
  logic [11:0] invalid_until;
  logic        drop_invalid;
  logic        period_begun;
  logic        walk_start;           // two cycles after period_start
  logic [13:0] x_offset;
  logic [16:0] scale;

  logic        index_positive;
  logic        before_boundary;
  logic        at_boundary;
  logic        after_boundary;
  logic [13:0] new_line;
  logic        new_line_blank;

  assign band_count = (config_band_count == 7'd0) ? 7'd64 : config_band_count;

  // The label's end boundary is no band boundary, so the fits of its last two bands are never applied
  assign index_positive = ~period_index[13] & (period_index[12:6] != 7'd0) & (period_index[12:6] != band_count);
  assign before_boundary = ~period_index[13] & (period_index[5:0] == 6'd63) & (period_index[12:6] + 7'd1 != band_count);
  assign at_boundary = index_positive & (period_index[5:0] == 6'd0);
  assign after_boundary = index_positive & ~boundary_step[2] & (boundary_step != 3'd0)
                        & ({3'b0, period_index[5:0]} < {6'b0, boundary_step});

  always_comb begin
    step_next = 2'd1;
    if (before_boundary) begin
      if (next_y_step[2] || next_y_step == 3'd0) begin
        step_next = 2'(3'd1 - next_y_step);
      end
    end else if (after_boundary) begin
      step_next = 2'd0;
    end
  end

  assign new_line = target_line;
  assign new_line_blank = new_line[13] | ($signed(new_line) >= $signed({1'b0, band_count, 6'b0}));

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      art_line <= 14'd0;
      target_line <= 14'd0;
      step <= 2'd1;
      boundary_step <= 3'd0;
      table_side <= 1'b0;
      period_begun <= 1'b0;
      walk_start <= 1'b0;
      x_offset <= 14'd0;
      scale <= 17'd0;
      status_y_offset <= 8'd0;
    end else if (label_start) begin
      target_line <= -14'sd2;
      boundary_step <= 3'd0;
      table_side <= 1'b1;
      x_offset <= config_initial_x_offset;
      scale <= config_initial_scale;
      status_y_offset <= 8'd0;
      period_begun <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      period_begun <= period_start;
      walk_start <= period_begun;
      if (period_start) begin
        art_line <= new_line;
        step <= step_next;
        target_line <= new_line + {12'd0, step_next};
        table_side <= ~table_side;
        status_y_offset <= 8'(period_index - new_line);
        if (before_boundary) begin
          boundary_step <= next_y_step;
        end
        if (at_boundary) begin
          x_offset <= next_x_offset;
          scale <= next_scale;
        end
      end
    end
  end

  assign status_x_offset = x_offset;
  assign status_scale = scale;

  // TABLE SIDE COUNTS

  // Carried entries take the first indices of a side and admitted ones follow from carried_total, which the
  // longer counts give at the start of the period, so admission runs beside the carry walk. Readers follow the
  // written prefix, so the walks of a period can start while the previous walks still write their last entries.
  logic [1:0][8:0] carried;
  logic [1:0][8:0] admitted;
  logic [1:0][8:0] carried_written;
  logic [1:0][2:0][8:0] longer;      // entries with y_end beyond the side's line by more than 1, 2 and 3
  logic [1:0][8:0] carried_base;   // carried entries of the side, the index of its first admitted entry
  logic [8:0]  carried_total;        // entries of the side read now that the carry walk keeps
  logic [8:0]  written [2];
  logic [1:0]  side_final;
  logic [1:0]  side_closing;
  logic        fill_side;            // side written by this period's carry walk
  logic [8:0]  read_available;
  logic        read_final;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      written[s] = (carried_written[s] < carried_base[s]) ? carried_written[s]
                                                          : carried_base[s] + admitted[s];
    end
    case (step)
      2'd0:    carried_total = carried[table_side] + admitted[table_side];
      2'd1:    carried_total = longer[table_side][0];
      2'd2:    carried_total = longer[table_side][1];
      default: carried_total = longer[table_side][2];
    endcase
  end

  assign read_available = written[table_side];
  assign read_final = side_final[table_side];

  // ACTIVE EDGE TABLE PORTS

  logic        carry_read;
  logic [7:0]  carry_index;
  logic        deposit_read;
  logic [7:0]  deposit_index;
  logic        deposit_grant;
  logic        deposit_side;         // side read by the deposit walk, which changes at walk_start
  logic        write_valid;
  logic        write_side;
  logic [7:0]  write_index;
  logic [63:0] write_data;
  logic        write_go;
  logic [63:0] entry_data;           // admitted entry in the admission stage
  logic        entry_go;
  logic        port_write;
  logic        port_side;
  logic [7:0]  port_index;
  logic [63:0] port_data;
  logic [1:0]  table_access;
  logic [1:0]  table_write_enable;
  logic [7:0]  table_address [2];
  logic [63:0] table_read_data [2];
  logic [63:0] table_data;            // carry walk
  logic [42:0] deposit_entry;         // winding, x and slope
  logic [1:0]  read_side_delay;
  logic [1:0]  deposit_side_delay;

  // Per side, a carry read goes first, then a carried entry's write, then an admitted entry's write, then a
  // deposit read. A write waits behind a carry read of its side; carry reads come at most every other cycle,
  // and so do admissions while the carry walk runs, so neither write waits for more than one cycle and an
  // admitted entry is still in its stage when the next one arrives.
  assign write_go = write_valid & ~(carry_read & (write_side == table_side));
  assign port_write = write_go | entry_go;
  assign port_side = write_go ? write_side : head_side;
  assign port_index = write_go ? write_index : head_index[7:0];
  assign port_data = write_go ? write_data : head_data;
  assign deposit_grant = ~(carry_read & (deposit_side == table_side)) & ~(port_write & (port_side == deposit_side));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      table_access[s] = port_write & (port_side == s[0]);
      table_write_enable[s] = port_write & (port_side == s[0]);
      table_address[s] = port_index;
      if (carry_read && table_side == s[0]) begin
        table_access[s] = 1'b1;
        table_address[s] = carry_index;
      end else if (deposit_read && deposit_side == s[0]) begin
        table_access[s] = 1'b1;
        table_address[s] = deposit_index;
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      deposit_side <= 1'b0;
    end else if (walk_start) begin
      deposit_side <= table_side;
    end
  end

  always_ff @(posedge clk) begin
    read_side_delay <= {read_side_delay[0], table_side};
    deposit_side_delay <= {deposit_side_delay[0], deposit_side};
  end

  assign table_data = read_side_delay[1] ? table_read_data[1] : table_read_data[0];
  assign deposit_entry = deposit_side_delay[1] ? {table_read_data[1][63], table_read_data[1][50:9]}
                                               : {table_read_data[0][63], table_read_data[0][50:9]};

  sram_256x64 u_table0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (table_access[0]),
    .write             (table_write_enable[0]),
    .address           (table_address[0]),
    .write_data        (port_data),
    .read_data         (table_read_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_256x64 u_table1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (table_access[1]),
    .write             (table_write_enable[1]),
    .address           (table_address[1]),
    .write_data        (port_data),
    .read_data         (table_read_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

  // CARRY READS

  // Carry reads take the odd cycles of the period, from the first cycle after period_start
  logic        carry_active;
  logic        carry_phase;
  logic [8:0]  carry_next;
  logic [1:0]  carry_delay;
  logic        carry_busy;
  logic        carry_reads_done;
  logic [13:0] carry_target;         // a(n + 1) of the entries in flight
  logic [1:0]  carry_step;

  assign carry_read = label_active & carry_active & carry_phase & (carry_next < read_available);
  assign carry_index = carry_next[7:0];
  assign carry_reads_done = ~carry_active | (read_final & (carry_next == read_available))
                          | (carry_read & read_final & (carry_next + 9'd1 == read_available));
  assign carry_busy = carry_active | (carry_delay != 2'b00);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      carry_active <= 1'b0;
      carry_phase <= 1'b0;
      carry_next <= 9'd0;
      carry_delay <= 2'b00;
    end else if (!label_active || label_start) begin
      carry_active <= 1'b0;
      carry_phase <= 1'b0;
      carry_next <= 9'd0;
      carry_delay <= 2'b00;
    end else begin
      carry_phase <= period_start | ~carry_phase;
      carry_delay <= {carry_delay[0], carry_read};
      if (period_start) begin
        carry_active <= 1'b1;
        carry_next <= 9'd0;
      end else begin
        if (carry_read) begin
          carry_next <= carry_next + 9'd1;
        end
        if (carry_active && read_final && carry_next == read_available) begin
          carry_active <= 1'b0;
        end
      end
    end
  end

  // The last reads of a walk return after the next period_start, so they keep the line and step of their own period
  always_ff @(posedge clk) begin
    if (period_begun) begin
      carry_target <= target_line;
      carry_step <= step;
    end
  end

  // WALK AHEAD OF A NEGATIVE Y STEP

  // Where a step of -1 or -2 skips lines, period n0 - 1 would read the records of every skipped line. The step is
  // final from period n0 - 3, so the spare store time of periods n0 - 3 and n0 - 2 walks those records first:
  // records that have ended by a(n0) are taken out, the others are moved up over them in store order, and a gap
  // marker behind the last one holds the position where the walk stopped. The head of the next band can be walked
  // from period n0 - 3, since admission enters it only in period n0 - 1; the rest of the current band only after
  // admission of period n0 - 2.
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ARM,
    WALK_RUN,
    WALK_CLOSE
  } walk_state_t;

  walk_state_t walk_state;
  logic [1:0]  walk_phase;           // 1 in period n0 - 3, 2 in period n0 - 2
  logic        walk_deep;            // the step is -2
  logic        walk_busy;
  logic        walk_next;            // the segment is the head of the next band
  logic        walk_side;
  logic [9:0]  walk_position;        // next record to examine
  logic [9:0]  walk_write;           // next place of a kept record
  logic [9:0]  walk_records;
  logic        next_started;
  logic        next_done;
  logic        current_done;
  logic [2:0]  walk_offset;
  logic [13:0] walk_line;            // a(n0)
  logic [13:0] last_line;            // a(n0 - 1)
  logic        walk_begins;
  logic        walk_free;
  logic        next_walkable;
  logic        current_walkable;
  logic        walk_read;
  logic        walk_pop;
  logic        walk_drained;
  logic        marker_write;
  logic        first_in_place;
  logic        second_in_place;
  logic [1:0]  kept_in_place;

  // ADMISSION CONTROL

  typedef enum logic [1:0] {
    ADMIT_DONE,
    ADMIT_CHECK,
    ADMIT_STREAM
  } admit_state_t;

  admit_state_t admit_state;
  admit_state_t admit_state_next;
  logic [6:0]  admit_band;
  logic        band_entered;
  logic        band_finished;
  logic [9:0]  admit_pointer;
  logic [9:0]  issue_pointer;
  logic [1:0]  admit_delay;
  logic [1:0]  pair_delay;           // the read in flight also returns its second record
  logic        admit_stop;
  logic        admit_jump;           // admission stopped at a gap marker and goes on past the gap
  logic        admit_read;
  logic [9:0]  read_end;             // records of the side being read
  logic [13:0] compare_line;         // a(n + 1), or a(n0) while the walk ahead runs
  logic        first_marker;
  logic        second_marker;
  logic        jump_seen;
  logic [9:0]  jump_target;
  logic        check_go;
  logic        band_side;
  logic [9:0]  band_records;
  logic [11:0] band_drop_end;
  logic        band_needed;
  logic        band_passed;
  logic        record_arrival;
  logic        first_in_line;
  logic        first_open;
  logic        second_in_line;
  logic        second_open;
  logic        first_accept;
  logic        second_accept;
  logic        first_take;
  logic        second_take;
  logic        first_drop;
  logic        second_drop;
  logic        record_drop;
  logic        fill_full;
  logic        pair_dropped;         // the last pair dropped records at the read
  logic [11:0] pair_drop_end;        // their larger y_end
  logic        table_full;
  logic        a1_valid;
  logic        held_valid;
  logic [2:0]  admission_load;       // records waiting for the port after this cycle
  logic        base_ready;           // carried_base of the side being filled is in place

  assign band_side = admit_band[0];
  assign band_records = band_side ? side_count1 : side_count0;
  assign band_drop_end = band_side ? side_drop_end1 : side_drop_end0;
  assign band_needed = (admit_band < band_count) & ~target_line[13]
                     & (target_line >= {1'b0, admit_band, 6'b0}) & ~new_line_blank;
  assign band_passed = ~target_line[13] & (target_line >= {1'b0, admit_band + 7'd1, 6'b0});

  // Every store read returns two records. Records to be written wait in the queue, the admission stage and one
  // held place, five in all, and a read is issued only while the two reads in flight cannot overfill them, so
  // skipped records pass at two a cycle while written ones keep the rate of the table port.
  assign admit_read = (admit_state == ADMIT_STREAM) & ~admit_stop & (issue_pointer < band_records)
                    & ({1'b0, admission_load} + {1'b0, admit_delay[0], 1'b0} <= 4'd3);
  assign store_read = admit_read | walk_read;
  assign store_read_side = walk_busy ? walk_side : band_side;
  assign store_read_address = issue_pointer[8:0];
  assign read_end = walk_busy ? walk_records : band_records;
  assign check_go = (admit_state == ADMIT_CHECK) & ~period_start & ~walk_busy;

  // The display port's ready is registered at the pins, so it needs the hold a cycle ahead. This is taken from
  // the state alone, so that ready hangs on no long path, and it also holds in the cycle that ends a stream.
  assign store_claim_next = (admit_state == ADMIT_STREAM)
                          | ((admit_state == ADMIT_CHECK) & band_entered & ~band_finished) | walk_busy;

  assign compare_line = walk_busy ? walk_line : target_line;
  assign record_arrival = admit_delay[1] & ~admit_stop;
  assign first_in_line = ($signed({2'b0, store_read_first[62:51]}) <= $signed(compare_line));
  assign first_open = ($signed({2'b0, store_read_first[50:39]}) > $signed(compare_line));
  assign second_in_line = ($signed({2'b0, store_read_second[62:51]}) <= $signed(compare_line));
  assign second_open = ($signed({2'b0, store_read_second[50:39]}) > $signed(compare_line));
  assign first_accept = record_arrival & first_in_line;
  assign second_accept = first_accept & pair_delay[1] & second_in_line;

  // The walk ahead keeps a record that is still in its place, and queues the others to be moved
  assign first_take = first_accept & first_open & (walk_busy ? ~first_in_place : ~fill_full);
  assign second_take = second_accept & second_open & (walk_busy ? ~second_in_place : ~fill_full);

  // Once the side being filled holds 256 entries every record to be written is dropped, so the pair's records
  // are dropped at the read and pass two a cycle like skipped ones. Records already waiting are dropped as
  // they reach the head, which only changes the order of drops.
  assign first_drop = first_accept & first_open & fill_full & ~walk_busy;
  assign second_drop = second_accept & second_open & fill_full & ~walk_busy;

  // A gap marker ends the records moved ahead of a negative y step; admission goes on from the position it holds
  assign first_marker = (store_read_first[50:39] == 12'd0);
  assign second_marker = (store_read_second[50:39] == 12'd0);
  assign jump_seen = record_arrival & (first_accept ? (pair_delay[1] & ~second_accept & second_marker) : first_marker);
  assign jump_target = first_accept ? store_read_second[9:0] : store_read_first[9:0];

  // Admission moves band by band, waiting for a band that is needed but not loaded yet
  always_comb begin
    admit_state_next = admit_state;
    if (!label_active || label_start) begin
      admit_state_next = ADMIT_DONE;
    end else if (period_start) begin
      admit_state_next = ADMIT_CHECK;
    end else begin
      case (admit_state)
        ADMIT_CHECK: begin
          if (walk_busy) begin
          end else if (!band_needed) begin
            admit_state_next = ADMIT_DONE;
          end else if (band_entered && !band_finished && admit_pointer < band_records) begin
            admit_state_next = ADMIT_STREAM;
          end else if (band_entered && band_finished && !band_passed) begin
            admit_state_next = ADMIT_DONE;
          end
        end
        ADMIT_STREAM: begin
          if (!admit_read && admit_delay == 2'b00 && (admit_stop || issue_pointer >= band_records)) begin
            admit_state_next = (admit_stop && !admit_jump) ? ADMIT_DONE : ADMIT_CHECK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    pair_drop_end <= (second_drop && !(first_drop && store_read_first[50:39] > store_read_second[50:39]))
                   ? store_read_second[50:39] : store_read_first[50:39];
  end

  // Largest y_end of the records dropped so far, and of a band's records past its 512th
  logic        band_enters;
  logic [11:0] invalid_next;

  assign band_enters = check_go & band_needed & ~band_entered & side_loaded[band_side];

  always_comb begin
    invalid_next = invalid_until;
    if (record_drop && head_data[62:51] > invalid_next) begin
      invalid_next = head_data[62:51];
    end
    if (pair_dropped && pair_drop_end > invalid_next) begin
      invalid_next = pair_drop_end;
    end
    if (band_enters && band_drop_end > invalid_next) begin
      invalid_next = band_drop_end;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      admit_state <= ADMIT_DONE;
      admit_delay <= 2'b00;
      pair_delay <= 2'b00;
      pair_dropped <= 1'b0;
      admit_stop <= 1'b0;
      admit_jump <= 1'b0;
      admit_band <= 7'd0;
      band_entered <= 1'b0;
      band_finished <= 1'b0;
      admit_pointer <= 10'd0;
      issue_pointer <= 10'd0;
      invalid_until <= 12'd0;
      side_release <= 2'b00;
    end else if (!label_active) begin
      admit_state <= ADMIT_DONE;
      admit_delay <= 2'b00;
      pair_delay <= 2'b00;
      pair_dropped <= 1'b0;
      admit_stop <= 1'b0;
      admit_jump <= 1'b0;
      side_release <= 2'b00;
    end else if (label_start) begin
      admit_state <= ADMIT_DONE;
      pair_dropped <= 1'b0;
      admit_band <= 7'd0;
      band_entered <= 1'b0;
      band_finished <= 1'b0;
      admit_pointer <= 10'd0;
      invalid_until <= 12'd0;
      side_release <= 2'b00;
    end else begin
      admit_state <= admit_state_next;
      admit_delay <= {admit_delay[0], store_read};
      pair_delay <= {pair_delay[0], store_read & (issue_pointer + 10'd1 < read_end)};
      side_release <= 2'b00;
      pair_dropped <= first_drop | second_drop;
      invalid_until <= invalid_next;

      // The walk ahead borrows the read pointer and the stop flag while admission is done or waits for it
      if (walk_state == WALK_ARM) begin
        issue_pointer <= walk_position;
        admit_stop <= 1'b0;
      end else if (walk_busy) begin
        if (walk_read) begin
          issue_pointer <= issue_pointer + 10'd2;
        end
        if (record_arrival && !(first_accept && (second_accept || !pair_delay[1]))) begin
          admit_stop <= 1'b1;
        end
      end

      // Checking starts in the cycle after period_start, once a(n + 1) is in place
      if (!period_start && !walk_busy) begin
        case (admit_state)
          ADMIT_CHECK: begin
            if (!band_needed) begin
            end else if (!band_entered) begin
              if (side_loaded[band_side]) begin
                band_entered <= 1'b1;
              end
            end else if (!band_finished) begin
              if (admit_pointer >= band_records) begin
                band_finished <= 1'b1;
                side_release[band_side] <= 1'b1;
              end else begin
                issue_pointer <= admit_pointer;
                admit_stop <= 1'b0;
                admit_jump <= 1'b0;
              end
            end else if (band_passed) begin
              admit_band <= admit_band + 7'd1;
              band_entered <= 1'b0;
              band_finished <= 1'b0;
              admit_pointer <= 10'd0;
            end
          end

          ADMIT_STREAM: begin
            if (admit_read) begin
              issue_pointer <= issue_pointer + 10'd2;
            end
            if (jump_seen) begin
              admit_pointer <= jump_target;
              admit_jump <= 1'b1;
            end else begin
              admit_pointer <= admit_pointer + {9'd0, first_accept} + {9'd0, second_accept};
            end
            if (record_arrival && !(first_accept && (second_accept || !pair_delay[1]))) begin
              admit_stop <= 1'b1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // TABLE WRITES

  logic        carry_keep;
  logic        carry_to;             // side written by the entry returning now
  logic signed [23:0] carry_slope;
  logic signed [23:0] carry_step_x;

  assign carry_to = ~read_side_delay[1];
  assign carry_keep = carry_delay[1] & ($signed({2'b0, table_data[62:51]}) > $signed(carry_target));
  assign carry_slope = 24'($signed(table_data[26:9]));
  assign carry_step_x = (carry_step[1] ? (carry_slope <<< 1) : 24'sd0) + (carry_step[0] ? carry_slope : 24'sd0);

  logic [12:0]        admit_distance;
  logic signed [23:0] a1_low;
  logic signed [23:0] a1_high;
  logic [20:0]        a1_x_start;
  logic [30:0]        a1_record;      // winding, y_end and slope
  logic               a1_side;
  logic [63:0]        held_data;
  logic               held_side;
  logic               head_side;
  logic [63:0]        head_data;
  logic [8:0]         head_index;
  logic               head_retire;    // written or dropped in this cycle
  logic               a1_head;
  logic               a1_leaves;
  logic               a1_to_held;

  // TAKE QUEUE

  // Records to be written leave the pair in store order; the first of them goes straight to the admission stage
  // when it is free, and the others wait here.
  logic [63:0] queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic [1:0]  take_count;
  logic [63:0] take_first;            // first record to be written from the pair
  logic [63:0] queue_source [4];      // queue, then the pair's records to be written, in store order
  logic [63:0] a1_input;
  logic        a1_free;
  logic        a1_load;

  assign take_count = {1'b0, first_take} + {1'b0, second_take};
  assign take_first = first_take ? store_read_first : store_read_second;
  assign a1_free = ~a1_valid | a1_leaves;
  logic        queue_pop;

  assign a1_load = a1_free & ((queue_count != 2'd0) | (take_count != 2'd0)) & ~walk_busy;
  assign a1_input = (queue_count != 2'd0) ? queue[0] : take_first;
  assign queue_pop = a1_load | walk_pop;
  assign queue_count_next = 2'(queue_count + take_count - {1'b0, queue_pop});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_source[k] = (2'(k) == queue_count) ? take_first : store_read_second;
    end
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < queue_count) begin
        queue_source[k] = queue[k];
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_count <= 2'd0;
    end else if (!label_active) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      queue[k] <= queue_pop ? queue_source[k + 1] : queue_source[k];
    end
  end

  assign admit_distance = 13'(target_line - {2'b0, a1_input[62:51]});

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      a1_valid <= 1'b0;
      held_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (!label_active) begin
      a1_valid <= 1'b0;
      held_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      a1_valid <= a1_load | (a1_valid & ~a1_leaves);
      held_valid <= a1_to_held | (held_valid & ~head_retire);
      write_valid <= carry_keep | (write_valid & ~write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (a1_load) begin
      a1_low <= 24'($signed({1'b0, admit_distance[6:0]}) * $signed(a1_input[17:0]));
      a1_high <= 24'($signed({1'b0, admit_distance[12:7]}) * $signed(a1_input[17:0]));
      a1_x_start <= a1_input[38:18];
      a1_record <= {a1_input[63], a1_input[50:39], a1_input[17:0]};
      a1_side <= fill_side;
    end
    if (a1_to_held) begin
      held_data <= entry_data;
      held_side <= a1_side;
    end
    if (carry_keep) begin
      write_side <= carry_to;
      write_index <= carried[carry_to][7:0];
      write_data <= {table_data[63:51], table_data[50:27] + carry_step_x, table_data[26:0]};
    end
  end

  assign entry_data = {a1_record[30:18], 24'($signed({a1_x_start, 2'b0})) + a1_low + (a1_high <<< 7),
                       a1_record[17:0], 9'd0};

  // The held place is older than the admission stage, so it goes first
  assign a1_head = a1_valid & ~held_valid;
  assign head_side = held_valid ? held_side : a1_side;
  assign head_data = held_valid ? held_data : entry_data;
  assign head_index = carried_base[head_side] + admitted[head_side];
  assign table_full = (head_index == 9'd256);
  assign fill_full = base_ready & (9'(carried_base[fill_side] + admitted[fill_side]) == 9'd256);
  assign head_retire = (held_valid | a1_valid) & base_ready
                     & (table_full | (~write_go & ~(carry_read & (head_side == table_side))));
  assign entry_go = head_retire & ~table_full;
  assign record_drop = head_retire & table_full;
  assign a1_to_held = a1_valid & ~(a1_head & head_retire) & (~held_valid | head_retire);
  assign a1_leaves = (a1_head & head_retire) | a1_to_held;
  assign admission_load = 3'({1'b0, queue_count} + {2'b0, a1_valid} + {2'b0, held_valid} + {1'b0, take_count}
                               - {2'b0, head_retire});

  logic [1:0] carry_pending;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      carry_pending[s] = (carry_delay[0] & (read_side_delay[0] != s[0]))
                       | (carry_delay[1] & (read_side_delay[1] != s[0]));
    end
  end

  // Counts of both sides; a new carry walk empties the side it fills
  logic signed [14:0] carry_excess;    // y_end past the line of the side written
  logic signed [14:0] record_excess;

  assign carry_excess = $signed({3'b0, table_data[62:51]}) - 15'(carry_target);
  assign record_excess = $signed({3'b0, head_data[62:51]}) - 15'(target_line);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int s = 0; s < 2; s++) begin
        carried[s] <= 9'd0;
        admitted[s] <= 9'd0;
        carried_written[s] <= 9'd0;
        carried_base[s] <= 9'd0;
        for (int k = 0; k < 3; k++) begin
          longer[s][k] <= 9'd0;
        end
      end
      side_final <= 2'b11;
      side_closing <= 2'b00;
      fill_side <= 1'b0;
      base_ready <= 1'b0;
    end else if (!label_active || label_start) begin
      for (int s = 0; s < 2; s++) begin
        carried[s] <= 9'd0;
        admitted[s] <= 9'd0;
        carried_written[s] <= 9'd0;
        carried_base[s] <= 9'd0;
        for (int k = 0; k < 3; k++) begin
          longer[s][k] <= 9'd0;
        end
      end
      side_final <= 2'b11;
      side_closing <= 2'b00;
      base_ready <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (walk_start && fill_side == s[0]) begin
          carried[s] <= 9'd0;
          admitted[s] <= 9'd0;
          carried_written[s] <= 9'd0;
            for (int k = 0; k < 3; k++) begin
            longer[s][k] <= 9'd0;
          end
          side_final[s] <= 1'b0;
          side_closing[s] <= 1'b0;
        end else begin
          if (carry_keep && carry_to == s[0]) begin
            carried[s] <= carried[s] + 9'd1;
          end
          if (entry_go && head_side == s[0]) begin
            admitted[s] <= admitted[s] + 9'd1;
          end
          for (int k = 0; k < 3; k++) begin
            longer[s][k] <= longer[s][k]
                          + {8'd0, carry_keep && carry_to == s[0] && carry_excess > 15'(k + 1)}
                          + {8'd0, entry_go && head_side == s[0] && record_excess > 15'(k + 1)};
          end
          if (write_go && write_side == s[0]) begin
            carried_written[s] <= carried_written[s] + 9'd1;
          end
          if (period_start && fill_side == s[0]) begin
            side_closing[s] <= 1'b1;
          end
          // Closed once the last read of its walk has returned and its last write is done
          if (side_closing[s] && !carry_pending[s] && !a1_valid && !held_valid && (queue_count == 2'd0 || walk_busy)
              && !(write_valid && write_side == s[0])) begin
            side_final[s] <= 1'b1;
          end
        end
      end

      // The side being filled takes its base from the first walk cycle on, after the previous deposit walk's
      // last reads of that side
      if (read_final && !period_start && !period_begun) begin
        carried_base[fill_side] <= carried_total;
      end
      base_ready <= ~period_start & (base_ready | (read_final & ~period_begun));

      if (period_start) begin
        fill_side <= table_side;
      end
    end
  end

  // WALK AHEAD

  assign walk_begins = ~period_index[13] & (period_index[5:0] == 6'd61) & (period_index[12:6] + 7'd1 != band_count)
                     & next_y_step[2];
  always_comb begin
    case (walk_phase)
      2'd1:    walk_offset = walk_deep ? 3'd4 : 3'd3;
      2'd2:    walk_offset = walk_deep ? 3'd3 : 3'd2;
      default: walk_offset = 3'd0;
    endcase
  end

  assign walk_line = target_line + {11'd0, walk_offset};
  assign last_line = target_line + {13'd0, walk_phase == 2'd1};
  assign walk_busy = (walk_state != WALK_IDLE);
  assign walk_records = walk_side ? side_count1 : side_count0;

  assign walk_free = (walk_state == WALK_IDLE) & label_active & ~period_start & (admit_state == ADMIT_DONE)
                   & (queue_count == 2'd0) & ~a1_valid & ~held_valid;
  assign next_walkable = (walk_phase != 2'd0) & ~next_done & ~last_line[13] & (last_line[12:6] == admit_band)
                       & (walk_line[12:6] != admit_band) & (admit_band + 7'd1 < band_count)
                       & side_loaded[~admit_band[0]];
  assign current_walkable = (walk_phase == 2'd2) & ~current_done & band_entered & ~band_finished;

  // Reads wait while any record is still to be moved, so at most four can be in flight for the three places
  assign walk_read = (walk_state == WALK_RUN) & ~period_start & ~admit_stop & (issue_pointer < walk_records)
                   & (queue_count == 2'd0) & (take_count == 2'd0);
  assign walk_pop = walk_busy & ((queue_count != 2'd0) | (take_count != 2'd0));
  assign walk_drained = (admit_delay == 2'b00) & (queue_count == 2'd0);
  assign marker_write = (walk_state == WALK_CLOSE) & walk_drained & (walk_write != walk_position);

  // Until a record has been taken out, every record to keep is already in its place
  assign first_in_place = (walk_write == walk_position);
  assign second_in_place = first_in_place & first_open;
  assign kept_in_place = {1'b0, first_accept & first_open & first_in_place}
                       + {1'b0, second_accept & second_open & second_in_place};

  assign store_move = walk_pop | marker_write;
  assign store_move_side = walk_side;
  assign store_move_address = walk_write[8:0];
  assign store_move_data = {a1_input[63], a1_input[62:51] | {12{marker_write}}, a1_input[50:39] & ~{12{marker_write}},
                            a1_input[38:10], marker_write ? walk_position : a1_input[9:0]};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_phase <= 2'd0;
      walk_deep <= 1'b0;
    end else if (label_start || !label_active) begin
      walk_phase <= 2'd0;
    end else if (period_start) begin
      walk_phase <= walk_begins ? 2'd1 : (walk_phase == 2'd1) ? 2'd2 : 2'd0;
      if (walk_begins) begin
        walk_deep <= ~next_y_step[0];
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_state <= WALK_IDLE;
      walk_next <= 1'b0;
      walk_side <= 1'b0;
      walk_position <= 10'd0;
      walk_write <= 10'd0;
      next_started <= 1'b0;
      next_done <= 1'b0;
      current_done <= 1'b0;
    end else if (label_start || !label_active) begin
      walk_state <= WALK_IDLE;
      next_started <= 1'b0;
      next_done <= 1'b0;
      current_done <= 1'b0;
    end else begin
      if (walk_phase == 2'd0 && !walk_busy) begin
        next_started <= 1'b0;
        next_done <= 1'b0;
        current_done <= 1'b0;
      end

      if (walk_busy) begin
        walk_position <= walk_position + {9'd0, first_accept} + {9'd0, second_accept};
        walk_write <= walk_write + {8'd0, kept_in_place} + {9'd0, walk_pop};
      end

      case (walk_state)
        WALK_IDLE: begin
          if (walk_free && (next_walkable || current_walkable)) begin
            walk_state <= WALK_ARM;
            walk_next <= next_walkable;
            walk_side <= next_walkable ? ~admit_band[0] : admit_band[0];
            if (next_walkable) begin
              next_started <= 1'b1;
              if (!next_started) begin
                walk_position <= 10'd0;
                walk_write <= 10'd0;
              end
            end else begin
              walk_position <= admit_pointer;
              walk_write <= admit_pointer;
            end
          end
        end
        WALK_ARM: begin
          walk_state <= period_start ? WALK_CLOSE : WALK_RUN;
        end
        WALK_RUN: begin
          if (period_start || admit_stop || issue_pointer >= walk_records) begin
            walk_state <= WALK_CLOSE;
          end
        end
        default: begin
          if (walk_drained) begin
            walk_state <= WALK_IDLE;
            if (admit_stop || walk_position >= walk_records) begin
              if (walk_next) begin
                next_done <= 1'b1;
              end else begin
                current_done <= 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  // synthesis translate_off
  // The walk takes out records that end by a(n0), so the step must not change between period n0 - 3 and n0
  always @(posedge clk) begin
    if (core_reset_n && label_active && !label_start && walk_phase != 2'd0
        && next_y_step != (walk_deep ? 3'b110 : 3'b111)) begin
      $fatal(1, "edge_stepper: y step changed during the walk ahead of it");
    end
  end
  // synthesis translate_on

  // DEPOSIT WALK

  logic deposit_reads_done;
  logic [1:0] deposit_overrun;
  logic previous_overrun;
  logic overrun_taken;

  deposit_walk u_deposit_walk (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .label_active         (label_active),
    .period_start         (period_start),
    .walk_start           (walk_start),
    .line_blank           (new_line_blank),
    .entry_count          (written[deposit_side]),
    .entry_final          (side_final[deposit_side]),
    .read_grant           (deposit_grant),
    .x_offset             (x_offset),
    .scale                (scale),
    .slot_issue           (slot_issue),
    .schedule_start       (schedule_start),
    .schedule_end         (schedule_end),
    .table_read           (deposit_read),
    .table_index          (deposit_index),
    .table_entry          (deposit_entry),
    .reads_done           (deposit_reads_done),
    .deposit_overrun      (deposit_overrun),
    .previous_overrun     (previous_overrun),
    .overrun_taken        (overrun_taken),
    .deposit_request      (deposit_request),
    .deposit_enable       (deposit_enable),
    .deposit_address_even (deposit_address_even),
    .deposit_address_odd  (deposit_address_odd),
    .deposit_amount       (deposit_amount),
    .deposit_negative     (deposit_negative)
  );

  // The next period may start while the last carry entries are still being written
  // The walk ahead of a y step holds no period, so its queued records may still be moving at period_start
  assign walks_done = carry_reads_done & (admit_state == ADMIT_DONE) & ((queue_count == 2'd0) | walk_busy) & ~a1_valid
                    & ~held_valid & deposit_reads_done;

  // OVERRUNS

  logic [2:0] overrun_events;
  logic [4:0] report_count;
  logic       report_due;
  logic       ended_invalid;

  // The invalid flag of a period is given 24 cycles into the next one, once its last entries have left the
  // deposit pipeline (at most 20 cycles) and ahead of the first tile record of a line (31 cycles).
  assign report_due = (report_count == 5'd22);
  assign overrun_taken = report_due;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_invalid <= 1'b0;
      ended_invalid <= 1'b0;
      report_count <= 5'd31;
      previous_period_invalid <= 1'b0;
      overrun_events <= 3'd0;
      status_overrun_count <= 16'd0;
    end else if (label_start) begin
      drop_invalid <= 1'b0;
      ended_invalid <= 1'b0;
      report_count <= 5'd31;
      previous_period_invalid <= 1'b0;
      overrun_events <= 3'd0;
      status_overrun_count <= 16'd0;
    end else begin
      // Limits raised by this period's carry walk only apply from the next period on
      if (period_begun) begin
        drop_invalid <= ~art_line[13] & (art_line < {2'b0, invalid_until});
      end

      if (period_start) begin
        ended_invalid <= drop_invalid;
        report_count <= 5'd0;
      end else if (report_count != 5'd31) begin
        report_count <= report_count + 5'd1;
      end

      if (report_due) begin
        previous_period_invalid <= ended_invalid | previous_overrun;
      end

      overrun_events <= {2'b0, edge_overrun} + {2'b0, record_drop} + {2'b0, first_drop} + {2'b0, second_drop}
                      + {1'b0, deposit_overrun};
      status_overrun_count <= status_overrun_count + {13'd0, overrun_events};
    end
  end

endmodule
