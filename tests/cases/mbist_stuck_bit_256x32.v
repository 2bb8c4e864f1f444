// Functional 256x32 SRAM with bit 5 of word 0x5A stuck at 1, to show that the self-test finds a bad cell.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam logic [7:0] STUCK_ADDRESS = 8'h5A;
  localparam logic [31:0] STUCK_MASK = 32'h0000_0020;

  reg [31:0] memory [0:255];
  reg [31:0] read_data;

  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;

  wire [31:0] merged = (memory[address] & ~mask) | (write_data & mask);
  wire [31:0] stored = address == STUCK_ADDRESS ? merged | STUCK_MASK : merged;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stored;
      if (read) read_data <= stored;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
