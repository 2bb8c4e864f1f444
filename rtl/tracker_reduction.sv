// Reads the lane results of each pass, keeps the best position and the SAD sum of every block and sums the SADs around (0, 0).
module tracker_reduction #(
  parameter int LANES = 48
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        flush,
  input  logic        capture,
  input  logic [2:0]  capture_block,
  input  logic [1:0]  capture_block_row,
  input  logic [5:0]  capture_band,
  input  logic [5:0]  capture_shift,
  input  logic [4:0]  capture_vertical,
  input  logic        capture_first_pass,
  input  logic        capture_last_pass,
  input  logic [15:0] result_even,
  input  logic [15:0] result_odd,
  input  logic [15:0] above_rows,
  input  logic [15:0] below_rows,
  input  logic [13:0] centre_first,
  input  logic [13:0] centre_last,
  input  logic [7:0]  textured,
  output logic        record_valid,
  output logic [5:0]  record_band,
  output logic [1:0]  record_block_row,
  output logic [2:0]  record_block,
  output logic [15:0] record_sad,
  output logic [5:0]  record_horizontal,
  output logic [4:0]  record_vertical,
  output logic [25:0] record_sum,
  output logic [4:0][19:0] near_sum,
  output logic signed [20:0] trimmed_difference
);

  localparam int READS = (LANES + 1) / 2;

  // READOUT

  logic        reading;
  logic [5:0]  count;
  logic [2:0]  block;
  logic [1:0]  block_row;
  logic [5:0]  band;
  logic        first_pass;
  logic        last_pass;
  logic [5:0]  horizontal;
  logic [4:0]  vertical;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      count <= 6'd0;
    end else if (flush) begin
      reading <= 1'b0;
      count <= 6'd0;
    end else if (capture) begin
      reading <= 1'b1;
      count <= 6'd0;
    end else if (reading) begin
      count <= count + 6'd1;
      if (count == 6'(READS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  // Positions advance two a cycle, dh index wrapping at 33 into the next dv
  always_ff @(posedge clk) begin
    if (capture) begin
      block <= capture_block;
      block_row <= capture_block_row;
      band <= capture_band;
      first_pass <= capture_first_pass;
      last_pass <= capture_last_pass;
      horizontal <= capture_shift;
      vertical <= capture_vertical;
    end else if (reading) begin
      if (horizontal >= 6'd31) begin
        horizontal <= horizontal - 6'd31;
        vertical <= vertical + 5'd1;
      end else begin
        horizontal <= horizontal + 6'd2;
      end
    end
  end

  // CANDIDATES

  function automatic logic [4:0] cost(input logic [5:0] dh_index, input logic [4:0] dv_index);
    logic [4:0] dh_size;
    logic [3:0] dv_size;
    dh_size = (dh_index >= 6'd16) ? 5'(dh_index - 6'd16) : 5'(6'd16 - dh_index);
    dv_size = (dv_index >= 5'd8) ? 4'(dv_index - 5'd8) : 4'(5'd8 - dv_index);
    return dh_size + 5'(dv_size);
  endfunction

  logic [5:0] horizontal_odd;
  logic [4:0] vertical_odd;

  assign horizontal_odd = (horizontal == 6'd32) ? 6'd0 : horizontal + 6'd1;
  assign vertical_odd = (horizontal == 6'd32) ? vertical + 5'd1 : vertical;

  logic        even_valid;
  logic        odd_valid;
  logic [15:0] even_sad;
  logic [15:0] odd_sad;
  logic [4:0]  even_cost;
  logic [4:0]  odd_cost;
  logic [5:0]  even_horizontal;
  logic [5:0]  odd_horizontal;
  logic [4:0]  even_vertical;
  logic [4:0]  odd_vertical;
  logic        pair_first;
  logic        pair_last;
  logic [2:0]  pair_block;
  logic [1:0]  pair_block_row;
  logic [5:0]  pair_band;
  logic        pair_first_pass;
  logic        pair_last_pass;
  logic        pair_valid;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= reading & ~flush;
    end
  end

  // Position 561 and above, and lanes past the last, take no part
  always_ff @(posedge clk) begin
    even_valid <= (vertical <= 5'd16);
    odd_valid <= (vertical_odd <= 5'd16) & (7'({count, 1'b1}) < 7'(LANES));
    even_sad <= result_even;
    odd_sad <= result_odd;
    even_cost <= cost(horizontal, vertical);
    odd_cost <= cost(horizontal_odd, vertical_odd);
    even_horizontal <= horizontal;
    odd_horizontal <= horizontal_odd;
    even_vertical <= vertical;
    odd_vertical <= vertical_odd;
    pair_first <= (count == 6'd0);
    pair_last <= (count == 6'(READS - 1));
    pair_block <= block;
    pair_block_row <= block_row;
    pair_band <= band;
    pair_first_pass <= first_pass;
    pair_last_pass <= last_pass;
  end

  // PAIR WINNER

  logic        winner_valid;
  logic [15:0] winner_sad;
  logic [4:0]  winner_cost;
  logic [5:0]  winner_horizontal;
  logic [4:0]  winner_vertical;
  logic [16:0] winner_sum;
  logic        winner_first;
  logic        winner_last;
  logic [2:0]  winner_block;
  logic [1:0]  winner_block_row;
  logic [5:0]  winner_band;
  logic        winner_first_pass;
  logic        winner_last_pass;
  logic        winner_slot;
  logic        take_even;

  // The even position has the lower p, so it keeps a tie
  assign take_even = ~odd_valid | ({even_sad, even_cost} <= {odd_sad, odd_cost});

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      winner_slot <= 1'b0;
    end else begin
      winner_slot <= pair_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    winner_valid <= even_valid;
    winner_sad <= take_even ? even_sad : odd_sad;
    winner_cost <= take_even ? even_cost : odd_cost;
    winner_horizontal <= take_even ? even_horizontal : odd_horizontal;
    winner_vertical <= take_even ? even_vertical : odd_vertical;
    winner_sum <= (even_valid ? 17'(even_sad) : 17'd0) + (odd_valid ? 17'(odd_sad) : 17'd0);
    winner_first <= pair_first;
    winner_last <= pair_last;
    winner_block <= pair_block;
    winner_block_row <= pair_block_row;
    winner_band <= pair_band;
    winner_first_pass <= pair_first_pass;
    winner_last_pass <= pair_last_pass;
  end

  // SADS AROUND (0, 0)

  // Index 0 is (0, 0), then dh -1 and +1. 3 is the trimmed sum at dv -1 plus scan row 0 at (0, 0), and 4 the
  // trimmed sum at dv +1 plus scan row 3 at (0, 0).
  localparam logic [2:0][5:0] NEAR_HORIZONTAL = {6'd17, 6'd15, 6'd16};

  // Block rows 1 and 2 only, and only blocks found textured in the row's first pass
  logic        near_clear;
  logic        near_take;
  logic [2:0]  even_near;
  logic [2:0]  odd_near;
  logic [15:0] even_near_sad;
  logic [15:0] odd_near_sad;

  assign near_take = pair_valid & (pair_block_row[0] ^ pair_block_row[1]) & textured[pair_block];

  // Hits are registered ahead of the add to keep the position compare and the add in separate cycles
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      near_clear <= 1'b0;
      even_near <= 3'd0;
      odd_near <= 3'd0;
    end else begin
      near_clear <= pair_valid & pair_first & pair_first_pass & (pair_block == 3'd0) & (pair_block_row == 2'd1);
      for (int i = 0; i < 3; i++) begin
        even_near[i] <= near_take & even_valid & (even_horizontal == NEAR_HORIZONTAL[i]) & (even_vertical == 5'd8);
        odd_near[i] <= near_take & odd_valid & (odd_horizontal == NEAR_HORIZONTAL[i]) & (odd_vertical == 5'd8);
      end
    end
  end

  always_ff @(posedge clk) begin
    even_near_sad <= even_sad;
    odd_near_sad <= odd_sad;
  end

  // The trimmed sums are read in the cycle after the capture of the passes that hold (-1, 0), (0, 0) and
  // (+1, 0), whose first positions are these
  localparam int ABOVE_BASE = 247 - 247 % LANES;
  localparam int CENTRE_BASE = 280 - 280 % LANES;
  localparam int BELOW_BASE = 313 - 313 % LANES;

  logic take_above;
  logic take_centre;
  logic take_below;
  logic take_inner;

  assign take_inner = capture & ~flush & (capture_block_row[0] ^ capture_block_row[1]) & textured[capture_block];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take_above <= 1'b0;
      take_centre <= 1'b0;
      take_below <= 1'b0;
    end else begin
      take_above <= take_inner & (capture_vertical == 5'(ABOVE_BASE / 33)) & (capture_shift == 6'(ABOVE_BASE % 33));
      take_centre <= take_inner & (capture_vertical == 5'(CENTRE_BASE / 33)) & (capture_shift == 6'(CENTRE_BASE % 33));
      take_below <= take_inner & (capture_vertical == 5'(BELOW_BASE / 33)) & (capture_shift == 6'(BELOW_BASE % 33));
    end
  end

  // (0, 0) can share a pass with (-1, 0) or (+1, 0), 41 lanes put it with (-1, 0), so sums 3 and 4 can take
  // both parts in one cycle. (-1, 0) and (+1, 0) are 66 positions apart and never share a pass below 67 lanes.
  logic [15:0] above_part;
  logic [15:0] below_part;
  logic [13:0] first_part;
  logic [13:0] last_part;
  logic [20:0] difference_part;

  assign above_part = take_above ? above_rows : 16'd0;
  assign below_part = take_below ? below_rows : 16'd0;
  assign first_part = take_centre ? centre_first : 14'd0;
  assign last_part = take_centre ? centre_last : 14'd0;
  assign difference_part = take_below ? 21'(below_rows) : ~21'(above_rows);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      near_sum <= '0;
      trimmed_difference <= '0;
    end else if (near_clear) begin
      near_sum <= '0;
      trimmed_difference <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (even_near[i]) begin
          near_sum[i] <= near_sum[i] + 20'(even_near_sad);
        end else if (odd_near[i]) begin
          near_sum[i] <= near_sum[i] + 20'(odd_near_sad);
        end
      end
      if (take_above | take_centre) begin
        near_sum[3] <= near_sum[3] + 20'(above_part) + 20'(first_part);
      end
      if (take_below | take_centre) begin
        near_sum[4] <= near_sum[4] + 20'(below_part) + 20'(last_part);
      end
      if (take_above | take_below) begin
        trimmed_difference <= trimmed_difference + signed'(difference_part) + signed'(21'(~take_below));
      end
    end
  end

  // BLOCK STATE

  logic [7:0][15:0] best_sad;
  logic [7:0][4:0]  best_cost;
  logic [7:0][5:0]  best_horizontal;
  logic [7:0][4:0]  best_vertical;
  logic [7:0][25:0] sum;

  logic        start;
  logic        better;
  logic [15:0] next_sad;
  logic [5:0]  next_horizontal;
  logic [4:0]  next_vertical;
  logic [25:0] next_sum;

  // Later positions replace the best only when strictly better
  assign start = winner_first & winner_first_pass;
  assign better = winner_valid & ({winner_sad, winner_cost} < {best_sad[winner_block], best_cost[winner_block]});
  assign next_sad = (start | better) ? winner_sad : best_sad[winner_block];
  assign next_horizontal = (start | better) ? winner_horizontal : best_horizontal[winner_block];
  assign next_vertical = (start | better) ? winner_vertical : best_vertical[winner_block];
  assign next_sum = (start ? 26'd0 : sum[winner_block]) + 26'(winner_sum);

  always_ff @(posedge clk) begin
    if (winner_slot) begin
      best_sad[winner_block] <= next_sad;
      best_cost[winner_block] <= (start | better) ? winner_cost : best_cost[winner_block];
      best_horizontal[winner_block] <= next_horizontal;
      best_vertical[winner_block] <= next_vertical;
      sum[winner_block] <= next_sum;
    end
  end

  // BLOCK RECORD

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= winner_slot & winner_last & winner_last_pass & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_slot & winner_last & winner_last_pass) begin
      record_band <= winner_band;
      record_block_row <= winner_block_row;
      record_block <= winner_block;
      record_sad <= next_sad;
      record_horizontal <= next_horizontal;
      record_vertical <= next_vertical;
      record_sum <= next_sum;
    end
  end

endmodule
