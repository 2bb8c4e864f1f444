// Delay lines and shifters that turn three reference rows into the two window buses of the lane array.
module tracker_window #(
  parameter int LANES = 48
) (
  input  logic                      clk,
  input  logic [2:0][63:0]          row_data,
  input  logic [5:0]                position,
  input  logic [5:0]                shift,
  output logic [(LANES+7)*8-1:0]    bus_a,
  output logic [(LANES+7)*8-1:0]    bus_b
);

  localparam int SPAN = 106;
  localparam int BUS_BITS = (LANES + 7) * 8;

  // DELAY LINES

  // A row of the sweep comes back every four cycles, so taps 4, 8, 12 and 16 hold its four previous words.
  logic [2:0][16:1][63:0] delayed;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      delayed[c][1] <= row_data[c];
      for (int k = 2; k <= 16; k++) begin
        delayed[c][k] <= delayed[c][k-1];
      end
    end
  end

  // WINDOWS

  // Words left of column 0 and right of column 511 read as zero.
  logic [2:0][319:0] window;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      window[c][63:0] = (position < 6'd2) ? 64'd0 : delayed[c][16];
      window[c][127:64] = (position < 6'd1) ? 64'd0 : delayed[c][12];
      window[c][191:128] = delayed[c][8];
      window[c][255:192] = (position > 6'd62) ? 64'd0 : delayed[c][4];
      window[c][319:256] = (position > 6'd61) ? 64'd0 : row_data[c];
    end
  end

  // BUS SHIFT

  // Lane l of row chain c takes pixels l + x of its bus, so chain c is placed at pixel 33c - shift.
  // Bus a carries chains 0 and 2, which never meet, and bus b carries chain 1.
  logic [SPAN*8-1:0] span_a;
  logic [SPAN*8-1:0] span_b;

  assign span_a = {window[2], 208'd0, window[0]};
  assign span_b = {264'd0, window[1], 264'd0};
  assign bus_a = BUS_BITS'(span_a >> {shift, 3'b000});
  assign bus_b = BUS_BITS'(span_b >> {shift, 3'b000});

endmodule
