// Two sides of 512 edge records, interleaved over both macros so that admission reads two records a cycle.
module edge_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_side,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        move,              // admission rewrites a record it has read
  input  logic        move_side,
  input  logic [8:0]  move_address,
  input  logic [63:0] move_data,
  input  logic        read,
  input  logic        read_side,
  input  logic [8:0]  read_address,      // record p, returned with record p + 1
  output logic [63:0] read_first,
  output logic [63:0] read_second,
  input  logic [1:0]  bist_select,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [1:0]  bist_mismatch
);

  logic [1:0]  macro_access;
  logic [1:0]  macro_write;
  logic [8:0]  macro_address [2];
  logic [63:0] macro_read_data [2];
  logic [1:0]  read_odd_delay;
  logic        port_write;
  logic        port_side;
  logic [8:0]  port_address;
  logic [63:0] port_data;

  // PORT SELECTION

  // Record i of side s sits in macro i mod 2 at word 256s + i / 2. A read takes both macros, and the display
  // port never writes while admission holds the store, which it does for its own moves too.
  assign port_write = (write & ~read) | move;
  assign port_side = move ? move_side : write_side;
  assign port_address = move ? move_address : write_address;
  assign port_data = move ? move_data : write_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = port_write & (port_address[0] == m[0]);
      macro_access[m] = read | macro_write[m];
      macro_address[m] = read ? {read_side, read_address[8:1]} : {port_side, port_address[8:1]};
    end
    if (read) begin
      macro_address[0] = {read_side, read_address[8:1] + {7'd0, read_address[0]}};
    end
  end

  always_ff @(posedge clk) begin
    read_odd_delay <= {read_odd_delay[0], read_address[0]};
  end

  assign read_first = read_odd_delay[1] ? macro_read_data[1] : macro_read_data[0];
  assign read_second = read_odd_delay[1] ? macro_read_data[0] : macro_read_data[1];

  // MACROS

  sram_512x64 u_side0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (macro_access[0]),
    .write             (macro_write[0]),
    .address           (macro_address[0]),
    .write_data        (port_data),
    .read_data         (macro_read_data[0]),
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
    .access            (macro_access[1]),
    .write             (macro_write[1]),
    .address           (macro_address[1]),
    .write_data        (port_data),
    .read_data         (macro_read_data[1]),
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
