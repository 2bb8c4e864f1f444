// Builds decimated rows in their macros: the first line of a row writes its quarter terms, and each of the
// three later lines reads the word back, adds its terms and writes the sum, in the cycles that the search
// leaves free. One word is in flight at a time, and a queue of DEPTH entries holds the words that wait.
module tracker_row_writer #(
  parameter int MACROS   = 4,
  parameter int ROW_BITS = 5,
  parameter int DEPTH    = 4
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    flush,
  input  logic                    push,
  input  logic [ROW_BITS-1:0]     push_row,
  input  logic [5:0]              push_word,
  input  logic [1:0]              push_phase,
  input  logic [55:0]             push_terms,
  input  logic [MACROS-1:0]       busy,
  input  logic [MACROS-1:0][63:0] read_data,
  output logic                    request,
  output logic                    request_write,
  output logic [$clog2(MACROS)-1:0] request_macro,
  output logic [8:0]              request_address,
  output logic [63:0]             request_data,
  output logic                    row_done
);

  localparam int SELECT = $clog2(MACROS);
  localparam int ENTRY = ROW_BITS + 6 + 2 + 56;

  // QUEUE

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][ENTRY-1:0] queue;
  logic [POINTER-1:0]          queue_head;
  logic [POINTER-1:0]          queue_tail;
  logic [POINTER:0]            queue_count;
  logic                  head_valid;
  logic                  head_go;

  assign head_valid = (queue_count != '0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == POINTER'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (head_go) begin
        queue_head <= (queue_head == POINTER'(DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (POINTER + 1)'(push) - (POINTER + 1)'(head_go);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= {push_row, push_word, push_phase, push_terms};
    end
  end

  logic [ROW_BITS-1:0] head_row;
  logic [5:0]          head_word;
  logic [1:0]          head_phase;
  logic [55:0]         head_terms;
  logic [63:0]         head_word_data;
  logic [SELECT-1:0]   head_macro;
  logic [8:0]          head_address;

  assign {head_row, head_word, head_phase, head_terms} = queue[queue_head];
  assign head_macro = head_row[SELECT-1:0];
  assign head_address = {head_row[ROW_BITS-1:SELECT], head_word};

  // Terms are seven bits, pixels eight
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_word_data[8*i +: 8] = {1'b0, head_terms[7*i +: 7]};
    end
  end

  // READ, ADD AND WRITE BACK

  // The read data of a request in cycle n is at the macro's pins in cycle n + 3, and the sum then waits in the
  // same registers for a free cycle of the macro
  logic [2:0]        flight;
  logic              pending_valid;
  logic [SELECT-1:0] word_macro;
  logic [8:0]        word_address;
  logic [63:0]       word_data;
  logic              word_last;
  logic              pending_go;
  logic [63:0]       word_sum;

  assign pending_go = pending_valid & ~busy[word_macro];
  assign head_go = head_valid & ~pending_valid & (flight == 3'd0) & ~busy[head_macro];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_sum[8*i +: 8] = read_data[word_macro][8*i +: 8] + word_data[8*i +: 8];
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flight <= 3'd0;
      pending_valid <= 1'b0;
    end else if (flush) begin
      flight <= 3'd0;
      pending_valid <= 1'b0;
    end else begin
      flight <= {flight[1:0], head_go & (head_phase != 2'd0)};
      if (flight[2]) begin
        pending_valid <= 1'b1;
      end else if (pending_go) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      word_macro <= head_macro;
      word_address <= head_address;
      word_data <= head_word_data;
      word_last <= (head_phase == 2'd3) & (head_word == 6'd63);
    end else if (flight[2]) begin
      word_data <= word_sum;
    end
  end

  // REQUEST

  assign request = pending_go | head_go;
  assign request_write = pending_go | (head_go & (head_phase == 2'd0));
  assign request_macro = pending_go ? word_macro : head_macro;
  assign request_address = pending_go ? word_address : head_address;
  assign request_data = pending_go ? word_data : head_word_data;
  assign row_done = pending_go & word_last;

endmodule
