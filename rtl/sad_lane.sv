// One SAD lane: eight absolute differences a cycle, summed over the 32 cycles of a block pass.
module sad_lane (
  input  logic        clk,
  input  logic [63:0] reference_a,
  input  logic [63:0] reference_b,
  input  logic        select_a,
  input  logic [63:0] scan,
  input  logic        clear,
  input  logic        capture,
  input  logic [15:0] shift_in,
  output logic [10:0] total,
  output logic [15:0] result
);

  // DIFFERENCES

  logic [63:0] reference;
  logic [63:0] magnitude;
  logic [7:0]  negative;

  assign reference = select_a ? reference_a : reference_b;

  // The +1 of each two's complement negation is left to the adder tree as the sign bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] difference;
      difference = {1'b0, scan[8*i +: 8]} - {1'b0, reference[8*i +: 8]};
      magnitude[8*i +: 8] <= difference[7:0] ^ {8{difference[8]}};
      negative[i] <= difference[8];
    end
  end

  // ADDER TREE

  always_ff @(posedge clk) begin
    total <= 11'(magnitude[7:0]) + 11'(magnitude[15:8]) + 11'(magnitude[23:16]) + 11'(magnitude[31:24])
           + 11'(magnitude[39:32]) + 11'(magnitude[47:40]) + 11'(magnitude[55:48]) + 11'(magnitude[63:56])
           + 11'(negative[0]) + 11'(negative[1]) + 11'(negative[2]) + 11'(negative[3])
           + 11'(negative[4]) + 11'(negative[5]) + 11'(negative[6]) + 11'(negative[7]);
  end

  // ACCUMULATE AND CAPTURE

  logic [15:0] sum;
  logic [15:0] sum_next;

  assign sum_next = (clear ? 16'd0 : sum) + 16'(total);

  always_ff @(posedge clk) begin
    sum <= sum_next;
    if (capture) begin
      result <= sum_next;
    end else begin
      result <= shift_in;
    end
  end

endmodule
