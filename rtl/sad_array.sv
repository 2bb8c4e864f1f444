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
  output logic [15:0]            result_odd,
  output logic [15:0]            above_rows,
  output logic [15:0]            below_rows,
  output logic [13:0]            centre_first,
  output logic [13:0]            centre_last
);

  localparam int GROUP_LANES = 16;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // Positions are handed out LANES at a time in increasing p, so (-1, 0) at p = 247, (0, 0) at p = 280 and
  // (+1, 0) at p = 313 always fall in these lanes
  localparam int ABOVE_LANE = 247 % LANES;
  localparam int CENTRE_LANE = 280 % LANES;
  localparam int BELOW_LANE = 313 % LANES;

  logic [LANES+1:0][15:0] result;

  assign result[LANES] = 16'd0;
  assign result[LANES+1] = 16'd0;
  assign result_even = result[0];
  assign result_odd = result[1];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_LANES;
    localparam int COUNT = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;
    localparam int WIDTH = (COUNT + 7) * 8;
    localparam bit TAPPED = (ABOVE_LANE >= FIRST && ABOVE_LANE < FIRST + COUNT)
                          || (CENTRE_LANE >= FIRST && CENTRE_LANE < FIRST + COUNT)
                          || (BELOW_LANE >= FIRST && BELOW_LANE < FIRST + COUNT);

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

    // Scan row of the cycle at the accumulate stage, for the trimmed sums; a pass takes its 32 cycles in a row,
    // so the row counts on from 0 at the pass's first cycle
    logic [1:0] row;

    if (TAPPED) begin : rows
      always_ff @(posedge clk) begin
        row <= first[1] ? 2'd0 : row + 2'd1;
      end
    end else begin : no_rows
      assign row = 2'd0;
    end

    // LANES

    for (genvar m = 0; m < COUNT; m++) begin : lane
      localparam int INDEX = FIRST + m;

      logic        select_a;
      logic [10:0] total;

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
        .total       (total),
        .result      (result[INDEX])
      );

      // TRIMMED SUMS

      // Scan rows 1 to 3 at dv = -1 and 0 to 2 at dv = +1 pair the same reference rows. The sum is complete
      // in the cycle after the pass's last one, where the reduction takes it.
      if (INDEX == ABOVE_LANE) begin : above_tap
        logic [15:0] partial;
        logic [15:0] partial_next;

        assign partial_next = (first[2] ? 16'd0 : partial) + ((row != 2'd0) ? 16'(total) : 16'd0);
        assign above_rows = partial;

        always_ff @(posedge clk) begin
          partial <= partial_next;
        end
      end

      if (INDEX == BELOW_LANE) begin : below_tap
        logic [15:0] partial;
        logic [15:0] partial_next;

        assign partial_next = (first[2] ? 16'd0 : partial) + ((row != 2'd3) ? 16'(total) : 16'd0);
        assign below_rows = partial;

        always_ff @(posedge clk) begin
          partial <= partial_next;
        end
      end

      // Scan rows 0 and 3 alone at (0, 0), which the reduction adds to the trimmed sums so that each side
      // rises above the centre of its own three rows. A row of 8 cycles reaches at most 16,320. The two rows
      // never share a cycle, so they share one adder.
      if (INDEX == CENTRE_LANE) begin : centre_tap
        logic [13:0] first_partial;
        logic [13:0] last_partial;
        logic [13:0] row_next;

        assign row_next = (row[0] ? last_partial : first_partial) + 14'(total);
        assign centre_first = first_partial;
        assign centre_last = last_partial;

        always_ff @(posedge clk) begin
          if (first[2]) begin
            first_partial <= 14'(total);
            last_partial <= 14'd0;
          end else if (row == 2'd0) begin
            first_partial <= row_next;
          end else if (row == 2'd3) begin
            last_partial <= row_next;
          end
        end
      end
    end
  end

endmodule
