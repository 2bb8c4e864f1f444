// Single-port 256x64 SRAM with its BIST port, read data registered.
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic        bist_mismatch
);

  logic        macro_clk;
  logic        macro_read;
  logic        macro_bist_read;
  logic [63:0] macro_data_out;

  sram_control #(
    .WIDTH (64)
  ) u_control (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (access),
    .write             (write),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch),
    .macro_clk         (macro_clk),
    .macro_read        (macro_read),
    .macro_bist_read   (macro_bist_read),
    .macro_data_out    (macro_data_out),
    .read_data         (read_data)
  );

  // A_DLY is tied high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (macro_read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (macro_bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_write_value}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
