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

endmodule
