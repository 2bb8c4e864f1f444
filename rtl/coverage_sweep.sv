// Coverage sweep: empties the swept side and turns its running sum into the coverage stream.
module coverage_sweep (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         window_active,
  input  logic [9:0]   window_cycle,
  output logic         sweep_read,
  output logic         sweep_clear,
  output logic [7:0]   sweep_address,
  input  logic [127:0] sweep_data,
  input  logic [1:0]   handover_valid,
  input  logic [7:0]   handover_address_even,
  input  logic [7:0]   handover_address_odd,
  input  logic [127:0] handover_data,
  output logic         coverage_valid,
  output logic         coverage_first,
  output logic [63:0]  coverage_data
);

  // READ AND ZERO

  assign sweep_read = window_active & ~window_cycle[0];
  assign sweep_clear = window_active & window_cycle[0];
  assign sweep_address = window_cycle[8:1];

  logic [1:0] read_delay;
  logic [1:0] first_delay;
  logic [7:0] address_delay [1];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_delay <= 2'b00;
      first_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], sweep_read};
      first_delay <= {first_delay[0], sweep_read & (window_cycle == 10'd0)};
    end
  end

  always_ff @(posedge clk) begin
    address_delay[0] <= sweep_address;
  end

  // PARTIAL SUMS

  logic [15:0] pixel [8];
  logic [15:0] pair [8];             // sum of pixels i - 1 and i
  logic        pair_valid;
  logic        pair_first;
  logic [15:0] partial [8];          // sum of pixels i - 3 to i within the word pair
  logic        partial_valid;
  logic        partial_first;

  logic [1:0] handover_match;

  always_ff @(posedge clk) begin
    handover_match[0] <= handover_valid[0] & (handover_address_even == address_delay[0]);
    handover_match[1] <= handover_valid[1] & (handover_address_odd == address_delay[0]);
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pixel[l] = handover_match[0] ? handover_data[16*l +: 16] : sweep_data[16*l +: 16];
      pixel[l + 4] = handover_match[1] ? handover_data[64 + 16*l +: 16] : sweep_data[64 + 16*l +: 16];
    end
  end

  // Two adder levels per stage: three chained adds after the handover mux missed the clock
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
    end else begin
      pair_valid <= read_delay[1];
      pair_first <= first_delay[1];
      partial_valid <= pair_valid;
      partial_first <= pair_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[1]) begin
      pair[0] <= pixel[0];
      for (int i = 1; i < 8; i++) begin
        pair[i] <= pixel[i] + pixel[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      partial[0] <= pair[0];
      partial[1] <= pair[1];
      for (int i = 2; i < 8; i++) begin
        partial[i] <= pair[i] + pair[i - 2];
      end
    end
  end

  // RUNNING SUM AND COVER

  logic [15:0] running;
  logic [15:0] running_base;

  assign running_base = partial_first ? 16'd0 : running;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coverage_valid <= 1'b0;
      coverage_first <= 1'b0;
      running <= 16'd0;
    end else begin
      coverage_valid <= partial_valid;
      coverage_first <= partial_first;
      if (partial_valid) begin
        running <= running_base + partial[7] + partial[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      for (int i = 0; i < 8; i++) begin
        logic [15:0] sum;
        sum = running_base + partial[i];
        if (i >= 4) begin
          sum = sum + partial[i - 4];
        end
        if (!sum[15]) begin
          coverage_data[8*i +: 8] <= (sum[15:8] == 8'd0) ? sum[7:0] : 8'd255;
        end else begin
          coverage_data[8*i +: 8] <= (sum[15:8] == 8'hff && sum[7:0] != 8'd0) ? 8'(-sum[7:0]) : 8'd255;
        end
      end
    end
  end

endmodule
