// Two-entry queue that holds decimated words until their macro is free.
module tracker_write_buffer #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;

  // OCCUPANCY

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else if (push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  // ENTRIES

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= tail_valid ? tail_data : push_data;
      tail_data <= push_data;
    end else if (push) begin
      if (!head_valid) begin
        head_data <= push_data;
      end
      tail_data <= push_data;
    end
  end

endmodule
