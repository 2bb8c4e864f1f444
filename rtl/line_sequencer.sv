// Label start, period timing and period numbering of the renderer.
module line_sequencer (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        start_request,
  input  logic        mbist_request,
  input  logic        mbist_busy,
  input  logic        records_queued,
  input  logic        ring_in_reset,
  input  logic [6:0]  config_band_count,
  input  logic [12:0] camera_lines_received,
  input  logic        walks_done,
  input  logic        accumulation_ready,
  output logic        mbist_start,
  output logic        label_start,
  output logic        label_active,
  output logic        period_start,
  output logic [13:0] period_index,
  output logic        status_start_ignored,
  output logic [15:0] status_line_cycles
);

  logic        start_pending;
  logic        first_period;
  logic [15:0] period_cycles;    // 0 in the period_start cycle, saturating
  logic [6:0]  band_count;
  logic [13:0] last_period;
  logic        last_running;
  logic        camera_ready_for_next;
  logic        label_done;
  logic        start_accept;
  logic        period_advance;

  // PERIOD START RULE

  always_comb begin
    band_count = (config_band_count == 7'd0) ? 7'd64 : config_band_count;
    last_period = {1'b0, band_count, 6'b0} + 14'd2;
    last_running = (period_index == last_period);
  end

  // Period n + 1 (n + 1 >= 3) needs camera line n - 2, so n - 1 lines received
  always_comb begin
    if ($signed(period_index) < $signed(14'd2)) begin
      camera_ready_for_next = 1'b1;
    end else begin
      camera_ready_for_next = ({1'b0, camera_lines_received} >= (period_index - 14'd1));
    end
  end

  assign period_advance = label_active & ~first_period & ~last_running
                        & (period_cycles >= 16'd511) & walks_done & camera_ready_for_next;

  assign label_done = label_active & last_running & (period_cycles == 16'd575);

  // START AND SELF-TEST COMMANDS

  assign start_accept = start_pending & accumulation_ready & ~mbist_busy & ~label_active;

  // A self-test is also refused in the cycle in which a start is taken, and while the defect
  // FIFO holds a record, because the March overwrites the FIFO's macro and its read register
  assign mbist_start = mbist_request & ~mbist_busy & ~label_active & ~start_accept & ~records_queued;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_pending <= 1'b0;
      status_start_ignored <= 1'b0;
    end else if (ring_in_reset) begin
      start_pending <= 1'b0;
    end else begin
      if (start_accept) begin
        start_pending <= 1'b0;
        status_start_ignored <= 1'b0;
      end else if (start_pending & mbist_busy) begin
        start_pending <= 1'b0;
        status_start_ignored <= 1'b1;
      end

      // A start that arrives while the banks are being cleared waits for the clear
      if (start_request) begin
        if (label_active | mbist_busy) begin
          status_start_ignored <= 1'b1;
        end else begin
          start_pending <= 1'b1;
        end
      end

      if (mbist_request & ~mbist_start) begin
        status_start_ignored <= 1'b1;
      end
    end
  end

  // LABEL AND PERIODS

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      label_start <= 1'b0;
      label_active <= 1'b0;
      first_period <= 1'b0;
      period_start <= 1'b0;
      period_index <= 14'd0;
      period_cycles <= 16'd0;
      status_line_cycles <= 16'd0;
    end else if (ring_in_reset) begin
      label_start <= 1'b0;
      label_active <= 1'b0;
      first_period <= 1'b0;
      period_start <= 1'b0;
    end else begin
      label_start <= start_accept;
      period_start <= 1'b0;

      if (start_accept) begin
        label_active <= 1'b1;
        first_period <= 1'b1;
      end else if (label_done) begin
        label_active <= 1'b0;
      end

      if (first_period) begin
        first_period <= 1'b0;
        period_start <= 1'b1;
        period_index <= -14'sd2;
        period_cycles <= 16'd0;
      end else if (period_advance) begin
        period_start <= 1'b1;
        period_index <= period_index + 14'd1;
        period_cycles <= 16'd0;
        status_line_cycles <= (period_cycles == 16'hffff) ? period_cycles : period_cycles + 16'd1;
      end else if (period_cycles != 16'hffff) begin
        period_cycles <= period_cycles + 16'd1;
      end
    end
  end

endmodule
