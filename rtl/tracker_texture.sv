// Texture of each scan block against the threshold, taken from the broadcast scan words during the first sweep of a block row.
module tracker_texture (
  input  logic            clk,
  input  logic            core_reset_n,
  input  logic [63:0]     scan,
  input  logic            slot_valid,
  input  logic            slot_first_pass,
  input  logic [2:0]      slot_block,
  input  logic [2:0]      slot_word,
  input  logic            slot_first,
  input  logic            slot_last,
  input  logic [15:0]     threshold,
  output logic [7:0]      textured
);

  // Pixel 7 of the word four slots back is the left neighbour of pixel 0 in the same row.
  logic [3:0][7:0] previous;
  logic [63:0]     scan_held;
  logic            join_row;
  logic            take;
  logic [2:0]      block_held;
  logic            first_held;
  logic            last_held;

  always_ff @(posedge clk) begin
    scan_held <= scan;
    previous <= {previous[2:0], scan_held[63:56]};
    join_row <= (slot_word != 3'd0);
    block_held <= slot_block;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take <= 1'b0;
      first_held <= 1'b0;
      last_held <= 1'b0;
    end else begin
      take <= slot_valid & slot_first_pass;
      first_held <= slot_first;
      last_held <= slot_last;
    end
  end

  // DIFFERENCES

  logic [7:0][7:0] step;
  logic [2:0]      block_step;
  logic            first_step;
  logic            last_step;
  logic            take_step;

  always_ff @(posedge clk) begin
    for (int i = 1; i < 8; i++) begin
      logic [7:0] right;
      logic [7:0] left;
      right = scan_held[8*i +: 8];
      left = scan_held[8*i-8 +: 8];
      step[i] <= (right > left) ? right - left : left - right;
    end
    if (join_row) begin
      step[0] <= (scan_held[7:0] > previous[3]) ? scan_held[7:0] - previous[3] : previous[3] - scan_held[7:0];
    end else begin
      step[0] <= 8'd0;
    end
    block_step <= block_held;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take_step <= 1'b0;
      first_step <= 1'b0;
      last_step <= 1'b0;
    end else begin
      take_step <= take;
      first_step <= first_held;
      last_step <= last_held;
    end
  end

  // SUM AND COMPARE

  logic [10:0] total;
  logic [2:0]  block_total;
  logic        first_total;
  logic        last_total;
  logic        take_total;
  logic [15:0] sum;
  logic [15:0] sum_next;

  always_ff @(posedge clk) begin
    total <= 11'(step[0]) + 11'(step[1]) + 11'(step[2]) + 11'(step[3])
           + 11'(step[4]) + 11'(step[5]) + 11'(step[6]) + 11'(step[7]);
    block_total <= block_step;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take_total <= 1'b0;
      first_total <= 1'b0;
      last_total <= 1'b0;
    end else begin
      take_total <= take_step;
      first_total <= first_step;
      last_total <= last_step;
    end
  end

  assign sum_next = (first_total ? 16'd0 : sum) + 16'(total);

  always_ff @(posedge clk) begin
    sum <= sum_next;
    if (take_total & last_total) begin
      textured[block_total] <= (sum_next >= threshold);
    end
  end

endmodule
