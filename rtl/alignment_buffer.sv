// Camera port and the two-line alignment buffer read by the comparator.
module alignment_buffer (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        camera_valid,
  output logic        camera_ready,
  input  logic [31:0] camera_data,
  input  logic [12:0] label_lines,
  input  logic        label_start,
  input  logic        label_active,
  input  logic        read_enable,
  input  logic        read_line,       // parity of the camera line
  input  logic [8:0]  read_word,
  output logic [31:0] read_data,       // two cycles after read_enable
  output logic [12:0] camera_lines_received,
  input  logic [1:0]  bist_select,
  input  logic [1:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [1:0]  bist_mismatch
);

  // PIN REGISTERS

  logic        input_valid;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= camera_valid & camera_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= camera_data;
  end

  // WORD NUMBERING

  logic [21:0] accepted_count;  // index of the word in the pin register
  logic [21:0] accepted_next;

  assign accepted_next = accepted_count + {21'b0, input_valid};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accepted_count <= 22'd0;
    end else if (label_start) begin
      accepted_count <= 22'd0;
    end else begin
      accepted_count <= accepted_next;
    end
  end

  // WRITE QUEUE

  // Entry 0 is the oldest, and the skid entries come before the pin register word
  logic [1:0]       skid_count;
  logic [1:0][31:0] skid_data;
  logic [1:0][8:0]  skid_address;
  logic [1:0]       skid_bank;
  logic [1:0]       skid_last;

  logic [2:0][31:0] queue_data;
  logic [2:0][8:0]  queue_address;
  logic [2:0]       queue_bank;
  logic [2:0]       queue_last;
  logic [1:0]       queue_count;

  always_comb begin
    queue_data = {input_data, skid_data};
    queue_address = {{accepted_count[9], accepted_count[8:1]}, skid_address};
    queue_bank = {accepted_count[0], skid_bank};
    queue_last = {(accepted_count[8:0] == 9'd511), skid_last};
    if (skid_count != 2'd2) begin
      queue_data[1] = queue_data[2];
      queue_address[1] = queue_address[2];
      queue_bank[1] = queue_bank[2];
      queue_last[1] = queue_last[2];
    end
    if (skid_count == 2'd0) begin
      queue_data[0] = queue_data[2];
      queue_address[0] = queue_address[2];
      queue_bank[0] = queue_bank[2];
      queue_last[0] = queue_last[2];
    end
    queue_count = skid_count + {1'b0, input_valid};
  end

  // Consecutive words alternate banks, so a read blocks at most one of the
  // two oldest entries, and the oldest never twice in a row.
  logic       write_first;
  logic       write_second;
  logic [1:0] remaining;

  assign write_first = (queue_count != 2'd0) & ~(read_enable & (queue_bank[0] == read_word[0]));
  assign write_second = write_first & queue_count[1] & ~read_enable;
  assign remaining = queue_count - {1'b0, write_first} - {1'b0, write_second};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_count <= 2'd0;
    end else if (label_start) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (write_second) begin
      skid_data[0] <= queue_data[2];
      skid_address[0] <= queue_address[2];
      skid_bank[0] <= queue_bank[2];
      skid_last[0] <= queue_last[2];
    end else if (write_first) begin
      skid_data <= queue_data[2:1];
      skid_address <= queue_address[2:1];
      skid_bank <= queue_bank[2:1];
      skid_last <= queue_last[2:1];
    end else begin
      skid_data <= queue_data[1:0];
      skid_address <= queue_address[1:0];
      skid_bank <= queue_bank[1:0];
      skid_last <= queue_last[1:0];
    end
  end

  // BANK PORTS

  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_access;
  logic [1:0][8:0]  bank_address;
  logic [1:0][31:0] bank_write_data;
  logic [1:0][31:0] bank_read_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_enable & (read_word[0] == b[0]);
      bank_write[b] = (write_first & (queue_bank[0] == b[0]))
                    | (write_second & (queue_bank[1] == b[0]));
      bank_access[b] = bank_read[b] | bank_write[b];
      if (write_first & (queue_bank[0] == b[0])) begin
        bank_write_data[b] = queue_data[0];
        bank_address[b] = queue_address[0];
      end else if (bank_write[b]) begin
        bank_write_data[b] = queue_data[1];
        bank_address[b] = queue_address[1];
      end else begin
        bank_write_data[b] = queue_data[0];
        bank_address[b] = {read_line, read_word[8:1]};
      end
    end
  end

  sram_512x32 u_line0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[0]),
    .write             (bank_write[0]),
    .address           (bank_address[0]),
    .write_data        (bank_write_data[0]),
    .read_data         (bank_read_data[0]),
    .bist_select       (bist_select[0]),
    .bist_access       (bist_access[0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[0])
  );

  sram_512x32 u_line1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (bank_access[1]),
    .write             (bank_write[1]),
    .address           (bank_address[1]),
    .write_data        (bank_write_data[1]),
    .read_data         (bank_read_data[1]),
    .bist_select       (bist_select[1]),
    .bist_access       (bist_access[1]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1])
  );

  // READ DATA

  logic read_bank_delayed1;
  logic read_bank_delayed2;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_bank_delayed1 <= 1'b0;
      read_bank_delayed2 <= 1'b0;
    end else begin
      read_bank_delayed1 <= read_word[0];
      read_bank_delayed2 <= read_bank_delayed1;
    end
  end

  assign read_data = read_bank_delayed2 ? bank_read_data[1] : bank_read_data[0];

  // LINES RECEIVED

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      camera_lines_received <= 13'd0;
    end else if (label_start) begin
      camera_lines_received <= 13'd0;
    end else if ((write_first & queue_last[0]) | (write_second & queue_last[1])) begin
      camera_lines_received <= camera_lines_received + 13'd1;
    end
  end

  // READY

  // Words accepted but not yet read by the comparison two lines back
  logic [11:0] words_ahead;
  logic [11:0] words_ahead_next;
  logic [21:0] highest_index;
  logic        room_in_buffer;
  logic        room_in_label;

  assign words_ahead_next = words_ahead + {11'b0, input_valid} - {11'b0, read_enable};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      words_ahead <= 12'd0;
    end else if (label_start) begin
      words_ahead <= 12'd0;
    end else begin
      words_ahead <= words_ahead_next;
    end
  end

  // Ready is a register, so its next value must allow for the word that may
  // still arrive under the current one.
  assign highest_index = accepted_next + {21'b0, camera_ready};
  assign room_in_buffer = (words_ahead_next + {11'b0, camera_ready}) < 12'd1024;
  assign room_in_label = highest_index < {label_lines, 9'b0};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      camera_ready <= 1'b0;
    end else begin
      camera_ready <= label_start
                    | (label_active & room_in_buffer & room_in_label & ~remaining[1]);
    end
  end

endmodule
