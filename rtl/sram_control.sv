// Clock gate, read register and self-test compare shared by the SRAM wrappers.
module sram_control #(
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    access,
  input  logic                    write,
  input  logic                    bist_access,
  input  logic                    bist_write,
  input  logic                    bist_compare,
  input  logic                    bist_expect_value,
  output logic                    bist_mismatch,
  output logic                    macro_clk,
  output logic                    macro_read,
  output logic                    macro_bist_read,
  input  logic [WIDTH-1:0]        macro_data_out,
  output logic [WIDTH-1:0]        read_data
);

  logic read_pending;

  // The macro sees a clock edge only when it is accessed
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access | bist_access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  assign macro_read = access & ~write;
  assign macro_bist_read = bist_access & ~bist_write;

  always_ff @(posedge clk) begin
    read_pending <= macro_read | macro_bist_read;
  end

  // Read data is registered right at the macro pins
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data_out;
    end
  end

  // Self-test compare against a solid background
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_compare & (read_data != {WIDTH{bist_expect_value}});
  end

endmodule
