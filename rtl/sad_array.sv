// Lane array with its group registers and the result chain read out by the reduction.
module sad_array #(
  parameter int LANES = 48
) (
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic [(LANES+7)*8-1:0] bus_a,
  input  logic [(LANES+7)*8-1:0] bus_b,
  input  logic [63:0]            scan,
  input  logic [5:0]             shift,
  input  logic                   slot_valid,
  input  logic                   slot_first,
  input  logic                   slot_last,
  output logic [15:0]            result_even,
  output logic [15:0]            result_odd
);

  localparam int GROUP_LANES = 16;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [LANES+1:0][15:0] result;

  assign result[LANES] = 16'd0;
  assign result[LANES+1] = 16'd0;
  assign result_even = result[0];
  assign result_odd = result[1];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_LANES;
    localparam int COUNT = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;
    localparam int WIDTH = (COUNT + 7) * 8;

    // GROUP REGISTERS

    logic [WIDTH-1:0] segment_a;
    logic [WIDTH-1:0] segment_b;
    logic [63:0]      group_scan;
    logic [2:0]       first;
    logic [2:0]       last;

    always_ff @(posedge clk) begin
      segment_a <= bus_a[FIRST*8 +: WIDTH];
      segment_b <= bus_b[FIRST*8 +: WIDTH];
      group_scan <= scan;
    end

    // Slot flags follow the lane pipeline to its accumulate stage
    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        first <= 3'b0;
        last <= 3'b0;
      end else begin
        first <= {first[1:0], slot_valid & slot_first};
        last <= {last[1:0], slot_valid & slot_last};
      end
    end

    // LANES

    for (genvar m = 0; m < COUNT; m++) begin : lane
      localparam int INDEX = FIRST + m;

      logic select_a;

      // Lanes up to 32 choose row chain 0 or 1, lanes from 34 on chain 2 or 1
      if (INDEX <= 32) begin : low
        always_ff @(posedge clk) begin
          select_a <= (shift <= 6'(32 - INDEX));
        end
      end else if (INDEX >= 34) begin : high
        always_ff @(posedge clk) begin
          select_a <= (shift >= 6'(66 - INDEX));
        end
      end else begin : middle
        assign select_a = 1'b0;
      end

      sad_lane u_lane (
        .clk         (clk),
        .reference_a (segment_a[m*8 +: 64]),
        .reference_b (segment_b[m*8 +: 64]),
        .select_a    (select_a),
        .scan        (group_scan),
        .clear       (first[2]),
        .capture     (last[2]),
        .shift_in    (result[INDEX+2]),
        .result      (result[INDEX])
      );
    end
  end

endmodule
