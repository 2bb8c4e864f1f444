// Two sides of 512 edge records, written by the display port and read by the carry walk.
module edge_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_side,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic        read_side,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  input  logic [1:0]  bist_select,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [1:0]  bist_mismatch
);

  logic [1:0]  side_access;
  logic [1:0]  side_write;
  logic [8:0]  side_address [2];
  logic [63:0] side_read_data [2];
  logic [1:0]  read_side_delay;

  // PORT SELECTION

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_write[s] = write & (write_side == s[0]);
      side_access[s] = side_write[s] | (read & (read_side == s[0]));
      side_address[s] = side_write[s] ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    read_side_delay <= {read_side_delay[0], read_side};
  end

  assign read_data = read_side_delay[1] ? side_read_data[1] : side_read_data[0];

  // MACROS

  sram_512x64 u_side0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (side_access[0]),
    .write             (side_write[0]),
    .address           (side_address[0]),
    .write_data        (write_data),
    .read_data         (side_read_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_512x64 u_side1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (side_access[1]),
    .write             (side_write[1]),
    .address           (side_address[1]),
    .write_data        (write_data),
    .read_data         (side_read_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

endmodule
