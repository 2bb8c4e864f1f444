// Two sides of two accumulation banks, with the slot schedule, deposit adds and the clear.
module accumulation_buffer (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         label_active,
  input  logic         mbist_busy,
  input  logic         period_start,
  output logic         window_active,
  output logic [9:0]   window_cycle,
  output logic         slot_issue,
  output logic         schedule_start,
  output logic         schedule_end,
  output logic         ready,
  input  logic         deposit_request,
  input  logic [1:0]   deposit_enable,
  input  logic [7:0]   deposit_address_even,
  input  logic [7:0]   deposit_address_odd,
  input  logic [71:0]  deposit_amount,
  input  logic         deposit_negative,
  input  logic         sweep_read,
  input  logic         sweep_clear,
  input  logic [7:0]   sweep_address,
  output logic [127:0] sweep_data,
  output logic [1:0]   handover_valid,
  output logic [7:0]   handover_address_even,
  output logic [7:0]   handover_address_odd,
  output logic [127:0] handover_data,
  input  logic [3:0]   bist_select,
  input  logic [3:0]   bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_write_value,
  input  logic         bist_compare,
  input  logic         bist_expect_value,
  output logic [3:0]   bist_mismatch
);

  // SLOT SCHEDULE

  logic [11:0] start_delay;
  logic        window_running;
  logic        deposit_side;

  // The window opens 13 cycles into the period, so that the walk of the period can fill its pipeline
  // behind the last entries of the previous walk. It may run on into the next period.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_delay <= 12'd0;
      window_running <= 1'b0;
      window_cycle <= 10'd0;
      deposit_side <= 1'b0;
    end else if (!label_active) begin
      start_delay <= 12'd0;
      window_running <= 1'b0;
      window_cycle <= 10'd0;
    end else begin
      start_delay <= {start_delay[10:0], period_start};
      if (start_delay[11]) begin
        window_running <= 1'b1;
        window_cycle <= 10'd0;
        deposit_side <= ~deposit_side;
      end else if (window_running) begin
        window_cycle <= window_cycle + 10'd1;
        if (window_cycle == 10'd511) begin
          window_running <= 1'b0;
        end
      end
    end
  end

  assign window_active = window_running & label_active;

  // Slot s is decided one cycle ahead of its bank read in window cycle 2s
  assign schedule_start = start_delay[11] & label_active;
  assign schedule_end = window_active & (window_cycle == 10'd509);
  assign slot_issue = schedule_start | (window_active & window_cycle[0] & (window_cycle <= 10'd509));

  // CLEAR

  logic       clear_needed;
  logic       clearing;
  logic [7:0] clear_address;

  assign clearing = clear_needed & ~label_active & ~mbist_busy;
  assign ready = ~clear_needed;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_needed <= 1'b1;
      clear_address <= 8'd0;
    end else if (label_active | mbist_busy) begin
      clear_needed <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_needed <= 1'b0;
      end
    end
  end

  // DEPOSIT PIPELINE

  logic         d1_valid;
  logic         d2_valid;
  logic         d1_side;
  logic         d2_side;
  logic [1:0]   d1_enable;
  logic [1:0]   d2_enable;
  logic [1:0][7:0]  d1_address;
  logic [1:0][7:0]  d2_address;
  logic         d3_fresh;
  logic [1:0]   forward;
  logic         d3_side;
  logic [1:0]   d3_enable;
  logic [1:0][7:0]  d3_address;
  logic [1:0][63:0] d3_data;
  logic [2:0]   last_delay;
  logic         d3_write;
  logic [63:0]  bank_read_data [4];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_fresh <= 1'b0;
      forward <= 2'b00;
      last_delay <= 3'd0;
    end else begin
      d1_valid <= deposit_request & ~clearing;
      d2_valid <= d1_valid & ~clearing;
      d3_fresh <= d2_valid & ~clearing;
      for (int b = 0; b < 2; b++) begin
        forward[b] <= d3_fresh & d3_enable[b] & (d3_side == d1_side) & (d3_address[b] == d1_address[b]);
      end
      last_delay <= {last_delay[1:0], window_active & (window_cycle == 10'd510)};
    end
  end

  always_ff @(posedge clk) begin
    d1_side <= deposit_side;
    d1_enable <= deposit_enable;
    d1_address[0] <= deposit_address_even;
    d1_address[1] <= deposit_address_odd;
    d2_side <= d1_side;
    d2_enable <= d1_enable;
    d2_address <= d1_address;
  end

  // Base word of each bank, forwarded when the previous slot's deposit wrote that same word.
  // The address compare is made a cycle early, while the previous deposit is still being written.
  logic [1:0][63:0] deposit_sum;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [63:0] base;
      base = forward[b] ? d3_data[b] : bank_read_data[{d2_side, b[0]}];
      for (int l = 0; l < 4; l++) begin
        logic [15:0] amount;
        amount = {7'b0, deposit_amount[9*(4*b + l) +: 9]} ^ {16{deposit_negative}};
        deposit_sum[b][16*l +: 16] = base[16*l +: 16] + amount + {15'b0, deposit_negative};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      d3_side <= d2_side;
      d3_enable <= d2_enable;
      d3_address <= d2_address;
      d3_data <= deposit_sum;
    end
  end

  // HANDOVER TO THE SWEEP

  // The last slot's write would fall after the swap, so it is kept here and the sweep takes that word instead
  assign d3_write = d3_fresh & ~last_delay[2];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      handover_valid <= 2'b00;
    end else if (clearing) begin
      handover_valid <= 2'b00;
    end else if (last_delay[1]) begin
      handover_valid <= d2_valid ? d2_enable : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (last_delay[1]) begin
      handover_address_even <= d2_address[0];
      handover_address_odd <= d2_address[1];
      handover_data <= {deposit_sum[1], deposit_sum[0]};
    end
  end

  // BANK PORTS

  logic [3:0]  bank_access;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic        sweep_side;
  logic [1:0]  sweep_side_delay;

  assign sweep_side = ~deposit_side;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic side;
      logic parity;
      side = i[1];
      parity = i[0];
      bank_access[i] = 1'b0;
      bank_write[i] = 1'b0;
      bank_address[i] = sweep_address;
      bank_write_data[i] = 64'd0;
      if (clearing) begin
        bank_access[i] = 1'b1;
        bank_write[i] = 1'b1;
        bank_address[i] = clear_address;
      end else if (deposit_request && deposit_side == side && deposit_enable[parity]) begin
        bank_access[i] = 1'b1;
        bank_address[i] = parity ? deposit_address_odd : deposit_address_even;
      end else if (d3_write && d3_side == side && d3_enable[parity]) begin
        bank_access[i] = 1'b1;
        bank_write[i] = 1'b1;
        bank_address[i] = d3_address[parity];
        bank_write_data[i] = d3_data[parity];
      end else if ((sweep_read || sweep_clear) && sweep_side == side) begin
        bank_access[i] = 1'b1;
        bank_write[i] = sweep_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_side_delay <= {sweep_side_delay[0], sweep_side};
  end

  assign sweep_data = sweep_side_delay[1] ? {bank_read_data[3], bank_read_data[2]}
                                          : {bank_read_data[1], bank_read_data[0]};

  // MACROS

  sram_256x64 u_bank0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[0]),
    .write             (bank_write[0]),
    .address           (bank_address[0]),
    .write_data        (bank_write_data[0]),
    .read_data         (bank_read_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_256x64 u_bank1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[1]),
    .write             (bank_write[1]),
    .address           (bank_address[1]),
    .write_data        (bank_write_data[1]),
    .read_data         (bank_read_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

  sram_256x64 u_bank2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[2]),
    .write             (bank_write[2]),
    .address           (bank_address[2]),
    .write_data        (bank_write_data[2]),
    .read_data         (bank_read_data[2]),
    .bist_select       (bist_select[2]),
    .bist_access       (bist_access[2]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[2])
  );

  sram_256x64 u_bank3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[3]),
    .write             (bank_write[3]),
    .address           (bank_address[3]),
    .write_data        (bank_write_data[3]),
    .read_data         (bank_read_data[3]),
    .bist_select       (bist_select[3]),
    .bist_access       (bist_access[3]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[3])
  );

endmodule
