// Active edge table with the carry walk, the line bookkeeping and the overrun rules.
module edge_stepper (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        period_start,
  input  logic [13:0] period_index,
  input  logic        period_advance,
  input  logic [6:0]  config_band_count,
  input  logic [13:0] config_initial_x_offset,
  input  logic [16:0] config_initial_scale,
  input  logic [13:0] next_x_offset,
  input  logic [16:0] next_scale,
  input  logic [2:0]  next_y_step,
  output logic        store_read,
  output logic        store_read_side,
  output logic [8:0]  store_read_address,
  input  logic [63:0] store_read_data,
  input  logic [1:0]  side_loaded,
  input  logic [9:0]  side_count0,
  input  logic [9:0]  side_count1,
  input  logic [11:0] side_drop_end0,
  input  logic [11:0] side_drop_end1,
  output logic [1:0]  side_release,
  input  logic        edge_overrun,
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
  logic        odd_cycle;
  logic        table_side;           // side holding line a(n)
  logic [8:0]  read_count;
  logic [8:0]  write_count;
  logic [8:0]  deposit_total;
  logic [11:0] invalid_until;
  logic        drop_invalid;
  logic        deposit_overrun_seen;
  logic        period_begun;
  logic [13:0] x_offset;
  logic [16:0] scale;

  logic        index_positive;
  logic        before_boundary;
  logic        at_boundary;
  logic        after_boundary;
  logic [13:0] new_line;
  logic        new_line_blank;

  assign band_count = (config_band_count == 7'd0) ? 7'd64 : config_band_count;

  assign index_positive = ~period_index[13] & (period_index[12:6] != 7'd0);
  assign before_boundary = ~period_index[13] & (period_index[5:0] == 6'd63);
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
      odd_cycle <= 1'b0;
      table_side <= 1'b0;
      read_count <= 9'd0;
      deposit_total <= 9'd0;
      period_begun <= 1'b0;
      x_offset <= 14'd0;
      scale <= 17'd0;
      status_y_offset <= 8'd0;
    end else if (label_start) begin
      target_line <= -14'sd2;
      boundary_step <= 3'd0;
      table_side <= 1'b1;
      read_count <= 9'd0;
      deposit_total <= 9'd0;
      x_offset <= config_initial_x_offset;
      scale <= config_initial_scale;
      status_y_offset <= 8'd0;
      period_begun <= 1'b0;
    end else begin
      odd_cycle <= period_start | ~odd_cycle;
      period_begun <= period_start;
      if (period_start) begin
        art_line <= new_line;
        step <= step_next;
        target_line <= new_line + {12'd0, step_next};
        table_side <= ~table_side;
        read_count <= write_count;
        deposit_total <= new_line_blank ? 9'd0 : write_count;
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

  // ACTIVE EDGE TABLE PORTS

  logic        carry_read;
  logic [7:0]  carry_index;
  logic        deposit_read;
  logic [7:0]  deposit_index;
  logic        table_write;
  logic [7:0]  table_write_index;
  logic [63:0] table_write_data;
  logic [1:0]  table_access;
  logic [1:0]  table_write_enable;
  logic [7:0]  table_address [2];
  logic [63:0] table_read_data [2];
  logic [63:0] table_data;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (table_side == s[0]) begin
        table_access[s] = carry_read | deposit_read;
        table_write_enable[s] = 1'b0;
        table_address[s] = carry_read ? carry_index : deposit_index;
      end else begin
        table_access[s] = table_write;
        table_write_enable[s] = table_write;
        table_address[s] = table_write_index;
      end
    end
  end

  assign table_data = table_side ? table_read_data[1] : table_read_data[0];

  sram_256x64 u_table0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (table_access[0]),
    .write             (table_write_enable[0]),
    .address           (table_address[0]),
    .write_data        (table_write_data),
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
    .write_data        (table_write_data),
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

  // CARRY WALK CONTROL

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_CARRY,
    WALK_CARRY_DRAIN,
    WALK_ADMIT,
    WALK_STREAM,
    WALK_DONE
  } walk_state_t;

  walk_state_t walk_state;
  logic [8:0]  carry_next;
  logic [1:0]  carry_delay;
  logic        carry_write_valid;
  logic [63:0] carry_write_data;
  logic [7:0]  carry_write_index;
  logic [6:0]  admit_band;
  logic        band_entered;
  logic        band_finished;
  logic [9:0]  admit_pointer;
  logic [9:0]  issue_pointer;
  logic [1:0]  admit_delay;
  logic        admit_stop;
  logic        band_side;
  logic [9:0]  band_records;
  logic [11:0] band_drop_end;
  logic        band_needed;
  logic        band_passed;
  logic        record_arrival;
  logic        record_in_line;
  logic        record_open;
  logic        record_accept;
  logic        record_keep;
  logic        record_drop;
  logic        admit_write_pending;
  logic        table_drop;

  assign band_side = admit_band[0];
  assign band_records = band_side ? side_count1 : side_count0;
  assign band_drop_end = band_side ? side_drop_end1 : side_drop_end0;
  assign band_needed = (admit_band < band_count) & ~target_line[13]
                     & (target_line >= {1'b0, admit_band, 6'b0});
  assign band_passed = ~target_line[13] & (target_line >= {1'b0, admit_band + 7'd1, 6'b0});

  assign carry_read = (walk_state == WALK_CARRY) & ~odd_cycle & (carry_next != read_count);
  assign carry_index = carry_next[7:0];

  assign store_read = (walk_state == WALK_STREAM) & ~admit_stop & (issue_pointer < band_records);
  assign store_read_side = band_side;
  assign store_read_address = issue_pointer[8:0];

  assign record_arrival = admit_delay[1] & ~admit_stop;
  assign record_in_line = ($signed({2'b0, store_read_data[62:51]}) <= $signed(target_line));
  assign record_open = ($signed({2'b0, store_read_data[50:39]}) > $signed(target_line));
  assign record_accept = record_arrival & record_in_line;
  assign record_keep = record_accept & record_open & (write_count != 9'd256);
  assign record_drop = record_accept & record_open & (write_count == 9'd256);
  assign table_drop = record_drop;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_state <= WALK_IDLE;
      carry_next <= 9'd0;
      carry_delay <= 2'b00;
      admit_delay <= 2'b00;
      admit_stop <= 1'b0;
      admit_band <= 7'd0;
      band_entered <= 1'b0;
      band_finished <= 1'b0;
      admit_pointer <= 10'd0;
      issue_pointer <= 10'd0;
      write_count <= 9'd0;
      invalid_until <= 12'd0;
      side_release <= 2'b00;
    end else if (!label_active) begin
      walk_state <= WALK_IDLE;
      carry_delay <= 2'b00;
      admit_delay <= 2'b00;
      admit_stop <= 1'b0;
      side_release <= 2'b00;
    end else if (label_start) begin
      walk_state <= WALK_IDLE;
      admit_band <= 7'd0;
      band_entered <= 1'b0;
      band_finished <= 1'b0;
      admit_pointer <= 10'd0;
      write_count <= 9'd0;
      invalid_until <= 12'd0;
      side_release <= 2'b00;
    end else begin
      carry_delay <= {carry_delay[0], carry_read};
      admit_delay <= {admit_delay[0], store_read};
      side_release <= 2'b00;

      if (carry_delay[1] && $signed({2'b0, table_data[62:51]}) > $signed(target_line)) begin
        write_count <= write_count + 9'd1;
      end
      if (record_keep) begin
        write_count <= write_count + 9'd1;
      end
      if (record_drop && store_read_data[50:39] > invalid_until) begin
        invalid_until <= store_read_data[50:39];
      end

      if (period_start) begin
        walk_state <= WALK_CARRY;
        carry_next <= 9'd0;
        write_count <= 9'd0;
      end else begin
        case (walk_state)
          WALK_CARRY: begin
            if (carry_read) begin
              carry_next <= carry_next + 9'd1;
            end else if (carry_next == read_count) begin
              walk_state <= WALK_CARRY_DRAIN;
            end
          end

          WALK_CARRY_DRAIN: begin
            if (carry_delay == 2'b00 && !carry_write_valid) begin
              walk_state <= WALK_ADMIT;
            end
          end

          // Admission moves band by band, waiting for a band that is needed but not loaded yet
          WALK_ADMIT: begin
            if (!band_needed) begin
              walk_state <= WALK_DONE;
            end else if (!band_entered) begin
              if (side_loaded[band_side]) begin
                band_entered <= 1'b1;
                if (band_drop_end > invalid_until) begin
                  invalid_until <= band_drop_end;
                end
              end
            end else if (!band_finished) begin
              if (admit_pointer < band_records) begin
                walk_state <= WALK_STREAM;
                issue_pointer <= admit_pointer;
                admit_stop <= 1'b0;
              end else begin
                band_finished <= 1'b1;
                side_release[band_side] <= 1'b1;
              end
            end else if (band_passed) begin
              admit_band <= admit_band + 7'd1;
              band_entered <= 1'b0;
              band_finished <= 1'b0;
              admit_pointer <= 10'd0;
            end else begin
              walk_state <= WALK_DONE;
            end
          end

          WALK_STREAM: begin
            if (store_read) begin
              issue_pointer <= issue_pointer + 10'd1;
            end
            if (record_accept) begin
              admit_pointer <= admit_pointer + 10'd1;
            end else if (record_arrival) begin
              admit_stop <= 1'b1;
            end
            if (!store_read && admit_delay == 2'b00) begin
              walk_state <= admit_stop ? WALK_DONE : WALK_ADMIT;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // CARRY WRITE

  logic signed [23:0] carry_slope;
  logic signed [23:0] carry_step;

  assign carry_slope = 24'($signed(table_data[26:9]));
  assign carry_step = (step[1] ? (carry_slope <<< 1) : 24'sd0) + (step[0] ? carry_slope : 24'sd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      carry_write_valid <= 1'b0;
    end else begin
      carry_write_valid <= label_active & carry_delay[1]
                         & ($signed({2'b0, table_data[62:51]}) > $signed(target_line));
    end
  end

  always_ff @(posedge clk) begin
    if (carry_delay[1]) begin
      carry_write_index <= write_count[7:0];
      carry_write_data <= {table_data[63:51], table_data[50:27] + carry_step, table_data[26:0]};
    end
  end

  // ADMISSION WRITE

  logic [12:0]        admit_distance;
  logic               a1_valid;
  logic               a2_valid;
  logic signed [23:0] a1_low;
  logic signed [23:0] a1_high;
  logic [20:0]        a1_x_start;
  logic [30:0]        a1_record;      // winding, y_end and slope
  logic [7:0]         a1_index;
  logic [63:0]        a2_data;
  logic [7:0]         a2_index;

  assign admit_distance = 13'(target_line - {2'b0, store_read_data[62:51]});

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      a1_valid <= label_active & record_keep;
      a2_valid <= label_active & a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_keep) begin
      a1_low <= 24'($signed({1'b0, admit_distance[6:0]}) * $signed(store_read_data[17:0]));
      a1_high <= 24'($signed({1'b0, admit_distance[12:7]}) * $signed(store_read_data[17:0]));
      a1_x_start <= store_read_data[38:18];
      a1_record <= {store_read_data[63], store_read_data[50:39], store_read_data[17:0]};
      a1_index <= write_count[7:0];
    end
    if (a1_valid) begin
      a2_data <= {a1_record[30:18],
                  24'($signed({a1_x_start, 2'b0})) + a1_low + (a1_high <<< 7),
                  a1_record[17:0], 9'd0};
      a2_index <= a1_index;
    end
  end

  assign admit_write_pending = a1_valid | a2_valid;
  assign table_write = carry_write_valid | a2_valid;
  assign table_write_index = carry_write_valid ? carry_write_index : a2_index;
  assign table_write_data = carry_write_valid ? carry_write_data : a2_data;

  // DEPOSIT WALK

  logic deposit_done;
  logic deposit_overrun;

  deposit_walk u_deposit_walk (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .label_active         (label_active),
    .period_start         (period_start),
    .entry_total          (deposit_total),
    .odd_cycle            (odd_cycle),
    .x_offset             (x_offset),
    .scale                (scale),
    .table_read           (deposit_read),
    .table_index          (deposit_index),
    .table_entry          ({table_data[63], table_data[50:9]}),
    .walk_done            (deposit_done),
    .deposit_overrun      (deposit_overrun),
    .deposit_request      (deposit_request),
    .deposit_enable       (deposit_enable),
    .deposit_address_even (deposit_address_even),
    .deposit_address_odd  (deposit_address_odd),
    .deposit_amount       (deposit_amount),
    .deposit_negative     (deposit_negative)
  );

  assign walks_done = (walk_state == WALK_DONE) & ~admit_write_pending & ~carry_write_valid & deposit_done;

  // OVERRUNS

  logic [1:0] overrun_events;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_invalid <= 1'b0;
      deposit_overrun_seen <= 1'b0;
      previous_period_invalid <= 1'b0;
      overrun_events <= 2'd0;
      status_overrun_count <= 16'd0;
    end else if (label_start) begin
      drop_invalid <= 1'b0;
      deposit_overrun_seen <= 1'b0;
      previous_period_invalid <= 1'b0;
      overrun_events <= 2'd0;
      status_overrun_count <= 16'd0;
    end else begin
      if (period_start) begin
        deposit_overrun_seen <= 1'b0;
      end else if (deposit_overrun) begin
        deposit_overrun_seen <= 1'b1;
      end

      // Limits raised by this period's carry walk only apply from the next period on
      if (period_begun) begin
        drop_invalid <= ~art_line[13] & (art_line < {2'b0, invalid_until});
      end

      if (period_advance) begin
        previous_period_invalid <= drop_invalid | deposit_overrun_seen;
      end

      overrun_events <= {1'b0, edge_overrun} + {1'b0, table_drop} + {1'b0, deposit_overrun};
      status_overrun_count <= status_overrun_count + {14'd0, overrun_events};
    end
  end

endmodule
