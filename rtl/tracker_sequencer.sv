// Hands out the block rows of each band as sweeps of search slots, one slot a cycle.
module tracker_sequencer #(
  parameter int LANES = 48
) (
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               label_start,
  input  logic               abort,
  input  logic [6:0]         band_count,
  input  logic [10:0]        rows_written,
  output logic               slot_valid,
  output logic [2:0]         slot_block,
  output logic [2:0]         slot_word,
  output logic [1:0]         slot_row,
  output logic [1:0]         slot_block_row,
  output logic [5:0]         slot_band,
  output logic [5:0]         slot_shift,
  output logic [4:0]         slot_vertical,
  output logic               slot_first_pass,
  output logic               slot_last_pass,
  output logic signed [11:0] slot_reference_row,
  output logic               band_done,
  output logic [15:0]        band_cycles
);

  localparam int PASSES = (561 + LANES - 1) / LANES;
  localparam int STEP_ROWS = LANES / 33;
  localparam int STEP_SHIFT = LANES % 33;
  localparam int BAND_STEP = (LANES >= 18) ? 1 : 2;

  logic       enabled;
  logic       running;
  logic [6:0] band;
  logic [5:0] pass;
  logic [15:0] cycles;

  // TRIGGER

  logic [10:0] base_row;
  logic [10:0] last_row;
  logic [10:0] needed_row;
  logic        ready;

  assign base_row = 11'({band[5:0], 4'b0});
  assign last_row = {band_count, 4'b0} - 11'd1;
  logic [10:0] trigger_row;

  assign trigger_row = base_row + 11'({slot_block_row, 2'b0}) + 11'd11;
  assign needed_row = (trigger_row < last_row) ? trigger_row : last_row;
  assign ready = enabled & (band < band_count) & (rows_written > needed_row);

  // SLOT COUNTERS

  logic sweep_end;
  logic row_end;

  assign sweep_end = (slot_row == 2'd3) & (slot_word == 3'd7) & (slot_block == 3'd7);
  assign row_end = sweep_end & (pass == 6'(PASSES - 1));

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enabled <= 1'b0;
      running <= 1'b0;
      band <= 7'd0;
      slot_block_row <= 2'd0;
      pass <= 6'd0;
      slot_block <= 3'd0;
      slot_word <= 3'd0;
      slot_row <= 2'd0;
      slot_shift <= 6'd0;
      slot_vertical <= 5'd0;
    end else if (label_start) begin
      enabled <= 1'b1;
      running <= 1'b0;
      band <= 7'd0;
      slot_block_row <= 2'd0;
      pass <= 6'd0;
      slot_block <= 3'd0;
      slot_word <= 3'd0;
      slot_row <= 2'd0;
      slot_shift <= 6'd0;
      slot_vertical <= 5'd0;
    end else if (abort) begin
      enabled <= 1'b0;
      running <= 1'b0;
    end else if (!running) begin
      running <= ready;
    end else begin
      slot_row <= slot_row + 2'd1;
      if (slot_row == 2'd3) begin
        slot_word <= slot_word + 3'd1;
        if (slot_word == 3'd7) begin
          slot_block <= slot_block + 3'd1;
        end
      end

      // Next sweep moves the first position on by LANES
      if (sweep_end) begin
        pass <= pass + 6'd1;
        if (slot_shift + 6'(STEP_SHIFT) >= 6'd33) begin
          slot_shift <= slot_shift + 6'(STEP_SHIFT) - 6'd33;
          slot_vertical <= slot_vertical + 5'(STEP_ROWS) + 5'd1;
        end else begin
          slot_shift <= slot_shift + 6'(STEP_SHIFT);
          slot_vertical <= slot_vertical + 5'(STEP_ROWS);
        end
      end

      // Next block row waits for its trigger
      if (row_end) begin
        running <= 1'b0;
        pass <= 6'd0;
        slot_shift <= 6'd0;
        slot_vertical <= 5'd0;
        slot_block_row <= slot_block_row + 2'd1;
        if (slot_block_row == 2'd3) begin
          band <= band + 7'(BAND_STEP);
        end
      end
    end
  end

  assign slot_valid = running;
  assign slot_band = band[5:0];
  assign slot_first_pass = (pass == 6'd0);
  assign slot_last_pass = (pass == 6'(PASSES - 1));
  assign slot_reference_row = 12'(base_row) + 12'({slot_block_row, 2'b0}) + 12'(slot_vertical) + 12'(slot_row) - 12'd8;

  // SEARCH CYCLES OF A BAND

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cycles <= 16'd0;
      band_done <= 1'b0;
      band_cycles <= 16'd0;
    end else begin
      band_done <= 1'b0;
      if (label_start) begin
        cycles <= 16'd0;
      end else if (running & ~abort) begin
        cycles <= cycles + 16'd1;
        if (row_end & (slot_block_row == 2'd3)) begin
          cycles <= 16'd0;
          band_done <= 1'b1;
          band_cycles <= cycles + 16'd1;
        end
      end
    end
  end

endmodule
