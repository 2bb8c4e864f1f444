`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam real PERIOD_NS = 40.0;
  localparam int CHECKED_BITS = 256;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        display_ready;
  logic        camera_ready;
  logic        defect_valid;
  logic [31:0] defect_data;
  logic        ring_out;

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
    .defect_ready  (1'b0),
    .defect_data   (defect_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_frame    (1'b0),
    .ring_in       (1'b0),
    .ring_out      (ring_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The ring clock runs a quarter period behind the core clock, as the two are unrelated.

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // CHAIN LENGTHS AND PATTERNS

  int length [CHAINS];
  int inverted [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]));
      for (int bit_index = 0; bit_index < length[chain] + CHECKED_BITS; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end
  end

  // SHIFT
  // Bit j enters before rising edge j + 1 and leaves the chain of length L after edge j + L.

  task automatic shift_domain(input bit ring_domain);
    int cycle = 0;
    int last = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == RING_CHAIN) == ring_domain && length[chain] + CHECKED_BITS > last) begin
        last = length[chain] + CHECKED_BITS;
      end
    end
    while (cycle < last) begin
      if (ring_domain) @(negedge ring_clk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int leaving;
        if ((chain == RING_CHAIN) != ring_domain) continue;
        leaving = cycle - length[chain];
        if (leaving >= 0 && leaving < CHECKED_BITS) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== (pattern[chain][leaving] ^ inverted[chain][0])) mismatches[chain]++;
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      cycle++;
    end
  endtask

  int failed = 0;

  initial begin
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  %5d flops  %3d bits compared  %3d wrong  %3d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      if (compared[chain] != CHECKED_BITS || mismatches[chain] || unknown[chain]) failed++;
    end
    if (failed) $error("SCAN FAIL %0d of %0d chains do not shift", failed, CHAINS);
    else $display("SCAN PASS %0d chains shift", CHAINS);
    $finish;
  end

endmodule
