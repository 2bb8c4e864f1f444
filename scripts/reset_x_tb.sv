`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_NS = 400;
  localparam int CORE_CYCLES = 700;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        display_valid = 1'b0;
  logic        display_ready;
  logic [63:0] display_data = '0;
  logic        camera_valid = 1'b0;
  logic        camera_ready;
  logic [31:0] camera_data = '0;
  logic        defect_valid;
  logic        defect_ready = 1'b0;
  logic [31:0] defect_data;
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  image_verifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .display_valid (display_valid),
    .display_ready (display_ready),
    .display_data  (display_data),
    .camera_valid  (camera_valid),
    .camera_ready  (camera_ready),
    .camera_data   (camera_data),
    .defect_valid  (defect_valid),
    .defect_ready  (defect_ready),
    .defect_data   (defect_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_frame    (ring_frame),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // TRAFFIC
  // Inputs carry known random values from time zero, so that any unknown output comes from the block.

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always @(negedge clk) begin
    display_valid <= 1'($urandom);
    display_data <= {$urandom, $urandom};
    camera_valid <= 1'($urandom);
    camera_data <= $urandom;
    defect_ready <= 1'($urandom);
    scan_in <= 16'($urandom);
  end

  task automatic ring_frame_send(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [40:0] frame;
    frame = {write, address, data};
    for (int bit_index = 40; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_in = frame[bit_index];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_in = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // CHECKS
  // Every control output is sampled once a cycle of its own clock from the release of the resets on.

  bit checking = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;

  task automatic report_unknown(input string name, input logic [15:0] value);
    unknown++;
    if (unknown <= 10) $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(display_ready)) report_unknown("display_ready", 16'(display_ready));
      if ($isunknown(camera_ready)) report_unknown("camera_ready", 16'(camera_ready));
      if ($isunknown(defect_valid)) report_unknown("defect_valid", 16'(defect_valid));
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out)) report_unknown("ring_out", 16'(ring_out));
    end
  end

  // SEQUENCE
  // Both resets are held for 400 ns and released together. A status read and a start command follow, so
  // that the ring and the ports leave their reset state.

  initial begin
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    fork
      begin
        repeat (8) @(negedge ring_clk);
        ring_frame_send(1'b0, ADDRESS_STATUS, 32'b0);
        ring_frame_send(1'b1, ADDRESS_CONTROL, 32'h1);
      end
      repeat (CORE_CYCLES) @(negedge clk);
    join
    $display("RESET checked %0d core cycles and %0d ring cycles from the release of reset", core_checks, ring_checks);
    if (unknown) $error("RESET FAIL %0d unknown samples on control outputs", unknown);
    else $display("RESET PASS no control output was unknown");
    $finish;
  end

endmodule
