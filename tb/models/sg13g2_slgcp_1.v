// Simulation model of the kit's scan-enabled integrated clock gate.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // Every gated unit idles between the first reset and the first start, so a gate that
  // never stops its clock in a run is held open by its enable. Scan shift holds every
  // gate open through SCE, so a run that raises it is not judged.
  bit stopped_seen = 0;
  bit scan_seen = 0;

  always @(posedge CLK) begin
    if (enable_latch === 1'b0) stopped_seen = 1;
    if (SCE === 1'b1) scan_seen = 1;
  end

  final begin
    if (!stopped_seen && !scan_seen) begin
      $display("BENCH FAIL clock gate %m never stopped its clock");
      $error("clock gate %m never stopped its clock");
    end
  end

endmodule
