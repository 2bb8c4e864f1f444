`timescale 1ns / 1ps

module mbist_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_NS = 400;
  localparam int TIMEOUT_CYCLES = 60000;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_MBIST_FAIL = 8'h17;
  localparam logic [31:0] CONTROL_MBIST = 32'h2;
  localparam int STATUS_MBIST_BUSY = 1;
  localparam int STATUS_MBIST_DONE = 2;
  localparam int STATUS_MBIST_PASS = 3;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        display_ready;
  logic        camera_ready;
  logic        defect_valid;
  logic [31:0] defect_data;
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic [15:0] scan_out;

  image_verifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .display_valid (1'b0),
    .display_ready (display_ready),
    .display_data  (64'b0),
    .camera_valid  (1'b0),
    .camera_ready  (camera_ready),
    .camera_data   (32'b0),
    .defect_valid  (defect_valid),
    .defect_ready  (1'b1),
    .defect_data   (defect_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_frame    (ring_frame),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // CLOCKS

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  longint unsigned core_cycles = 0;

  always @(posedge clk) core_cycles++;

  // RING HOST
  // Bits are driven and ring_out is captured on the falling edge. ring_out echoes ring_in one cycle later,
  // so read data bit b is captured 41 - b edges into the frame.

  task automatic ring_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    logic [40:0] frame;
    logic [43:0] captured;
    frame = {write, address, data};
    for (int step = 0; step < 44; step++) begin
      @(negedge ring_clk);
      captured[step] = ring_out;
      ring_frame = step < 41;
      ring_in = step < 41 ? frame[40 - step] : 1'b0;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      read_data[bit_index] = captured[41 - bit_index];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_transfer(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_transfer(1'b0, address, 32'b0, data);
  endtask

  // SELF-TEST

  logic [31:0] expected_fail = '0;
  logic [31:0] status = '0;
  logic [31:0] fail_bits;
  longint unsigned started;
  int failed = 0;

  initial begin
    void'($value$plusargs("expect_fail=%h", expected_fail));
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    ring_write(ADDRESS_CONTROL, CONTROL_MBIST);
    started = core_cycles;
    while (status[STATUS_MBIST_DONE] !== 1'b1 && core_cycles - started < TIMEOUT_CYCLES) begin
      repeat (40) @(negedge ring_clk);
      ring_read(ADDRESS_STATUS, status);
    end
    ring_read(ADDRESS_MBIST_FAIL, fail_bits);
    $display("MBIST status %h after %0d core cycles: busy %b done %b pass %b, MBIST_FAIL %h (expected %h)",
             status, core_cycles - started, status[STATUS_MBIST_BUSY], status[STATUS_MBIST_DONE],
             status[STATUS_MBIST_PASS], fail_bits, expected_fail);

    if (status[STATUS_MBIST_DONE] !== 1'b1) begin
      $display("MBIST FAIL the self-test did not finish within %0d core cycles", TIMEOUT_CYCLES);
      failed++;
    end
    if (status[STATUS_MBIST_PASS] !== (expected_fail == 0)) begin
      $display("MBIST FAIL MBIST_PASS is %b", status[STATUS_MBIST_PASS]);
      failed++;
    end
    if (fail_bits !== expected_fail) begin
      $display("MBIST FAIL MBIST_FAIL is %h, expected %h", fail_bits, expected_fail);
      failed++;
    end
    if (failed) $error("MBIST FAIL %0d findings", failed);
    else $display("MBIST PASS");
    $finish;
  end

endmodule
