// Defect record queue ahead of the east port's two-entry output buffer.
module defect_fifo (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        label_start,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  output logic        defect_valid,
  input  logic        defect_ready,
  output logic [31:0] defect_data,
  output logic [15:0] status_fifo_overflow,
  output logic        records_queued,
  input  logic        bist_select,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic        bist_mismatch
);

  // QUEUE POINTERS

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] queue_count;
  logic       queue_write;
  logic       queue_read;

  assign queue_write = record_valid & ~queue_count[8];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      queue_count <= 9'd0;
    end else begin
      write_pointer <= write_pointer + {7'b0, queue_write};
      read_pointer <= read_pointer + {7'b0, queue_read};
      queue_count <= queue_count + {8'b0, queue_write} - {8'b0, queue_read};
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_fifo_overflow <= 16'd0;
    end else if (label_start) begin
      status_fifo_overflow <= 16'd0;
    end else if (record_valid & queue_count[8]) begin
      status_fifo_overflow <= status_fifo_overflow + 16'd1;
    end
  end

  // QUEUE MEMORY

  logic [31:0] queue_data;

  sram_256x32 u_queue (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (queue_write | queue_read),
    .write             (queue_write),
    .address           (queue_write ? write_pointer : read_pointer),
    .write_data        (record_data),
    .read_data         (queue_data),
    .bist_select       (bist_select),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch)
  );

  // PREFETCH

  // A read is issued only while fewer than four records are held past the
  // memory, so every record in flight has a place even if the port stops
  // taking. The issue therefore never waits for defect_ready.
  logic       read_in_macro;
  logic       read_landing;
  logic       read_held;
  logic       read_data_valid;
  logic       prefetch_valid;
  logic       waiting_valid;
  logic [31:0] prefetch_data;
  logic [31:0] waiting_data;
  logic [2:0] records_held;

  assign read_data_valid = read_landing | read_held;
  assign records_held = {2'b0, defect_valid} + {2'b0, waiting_valid} + {2'b0, prefetch_valid}
                      + {2'b0, read_data_valid} + {2'b0, read_in_macro};
  assign queue_read = ~queue_write & ~bist_select & (queue_count != 9'd0) & (records_held <= 3'd3);

  // A record written, queued or held past the queue
  assign records_queued = record_valid | (queue_count != 9'd0) | read_in_macro | read_data_valid
                        | prefetch_valid | waiting_valid | defect_valid;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_in_macro <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_in_macro <= queue_read;
      read_landing <= read_in_macro;
    end
  end

  // OUTPUT BUFFER

  // Records move up through the port register, the waiting entry, the prefetch
  // entry and the read register, and defect_ready alone lets the port one leave.
  logic        take;
  logic        keep_first;
  logic        keep_second;
  logic        keep_third;
  logic [31:0] first_data;
  logic [31:0] second_data;

  assign take = defect_valid & defect_ready;
  assign keep_first = take ? waiting_valid : defect_valid;
  assign keep_second = take ? prefetch_valid : waiting_valid;
  assign keep_third = ~take & prefetch_valid;
  assign first_data = take ? waiting_data : defect_data;
  assign second_data = take ? prefetch_data : waiting_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      defect_valid <= 1'b0;
      waiting_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      read_held <= 1'b0;
    end else begin
      defect_valid <= keep_first | read_data_valid;
      waiting_valid <= keep_second | (keep_first & read_data_valid);
      prefetch_valid <= keep_third | (keep_second & read_data_valid);
      read_held <= keep_third & read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    defect_data <= keep_first ? first_data : queue_data;
    waiting_data <= keep_second ? second_data : queue_data;
    prefetch_data <= keep_third ? prefetch_data : queue_data;
  end

endmodule
