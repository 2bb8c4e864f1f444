// West port: loads each band's edge records into its side of the edge store.
module display_port (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        display_valid,
  output logic        display_ready,
  input  logic [63:0] display_data,
  input  logic        label_start,
  input  logic        label_active,
  input  logic [6:0]  config_band_count,
  output logic        store_write,
  output logic        store_side,
  output logic [8:0]  store_address,
  output logic [63:0] store_data,
  output logic [1:0]  side_loaded,
  output logic [9:0]  side_count0,
  output logic [9:0]  side_count1,
  output logic [11:0] side_drop_end0,
  output logic [11:0] side_drop_end1,
  input  logic [1:0]  side_release,
  input  logic        store_claim_next,
  output logic        edge_overrun
);

  // PIN REGISTERS

  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= display_valid;
      pin_ready <= display_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= display_data;
  end

  // WORD SELECTION

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        pin_taken;
  logic        word_valid;
  logic [63:0] word;
  logic        word_terminator;
  logic [6:0]  band_count;
  logic [6:0]  load_band;       // band being loaded, 0 to 64
  logic [9:0]  load_count;      // records of the band so far, saturating at 513
  logic        load_side;
  logic        bands_left;
  logic        can_take;
  logic        take_word;
  logic        store_held;           // admission may read the store in this cycle

  // STORE HOLD
  // Taken from a register here rather than from admission's state, so that the store's write enables and the
  // load counters hang on no path from admission

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      store_held <= 1'b0;
    end else begin
      store_held <= store_claim_next;
    end
  end

  assign pin_taken = pin_valid & pin_ready;
  assign word_valid = skid_valid | pin_taken;
  assign word = skid_valid ? skid_data : pin_data;
  assign word_terminator = (word[50:39] <= word[62:51]);

  assign band_count = (config_band_count == 7'd0) ? 7'd64 : config_band_count;
  assign load_side = load_band[0];
  assign bands_left = (load_band < band_count);
  assign can_take = label_active & bands_left & ~side_loaded[load_side] & ~store_held;
  assign take_word = word_valid & can_take;

  // STORE WRITE

  assign store_write = take_word & ~word_terminator & ~load_count[9];
  assign store_side = load_side;
  assign store_address = load_count[8:0];
  assign store_data = word;

  // BAND LOADING

  logic [1:0] side_loaded_next;
  logic [6:0] load_band_next;
  logic       skid_valid_next;

  always_comb begin
    side_loaded_next = side_loaded & ~side_release;
    load_band_next = load_band;
    if (take_word & word_terminator) begin
      side_loaded_next[load_side] = 1'b1;
      load_band_next = load_band + 7'd1;
    end
  end

  always_comb begin
    if (!label_active || !bands_left) begin
      skid_valid_next = 1'b0;
    end else if (skid_valid) begin
      skid_valid_next = ~take_word | pin_taken;
    end else begin
      skid_valid_next = pin_taken & ~take_word;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
      display_ready <= 1'b0;
      side_loaded <= 2'b00;
      load_band <= 7'd0;
      load_count <= 10'd0;
      side_count0 <= 10'd0;
      side_count1 <= 10'd0;
      side_drop_end0 <= 12'd0;
      side_drop_end1 <= 12'd0;
    end else if (label_start) begin
      skid_valid <= 1'b0;
      display_ready <= 1'b1;
      side_loaded <= 2'b00;
      load_band <= 7'd0;
      load_count <= 10'd0;
      side_drop_end0 <= 12'd0;
      side_drop_end1 <= 12'd0;
    end else begin
      skid_valid <= skid_valid_next;
      side_loaded <= side_loaded_next;
      load_band <= load_band_next;

      // Ready is registered, so it must fall while the skid register can still hold one more word, and it is
      // low in every cycle in which admission holds the store. In the last band it is high only every other
      // cycle, so that no word is taken after the last terminator.
      display_ready <= label_active & ~skid_valid_next & (load_band_next < band_count)
                     & ~side_loaded_next[load_band_next[0]] & ~store_claim_next
                     & ~((load_band_next == band_count - 7'd1) & display_ready);

      if (take_word) begin
        if (word_terminator) begin
          load_count <= 10'd0;
          if (load_side) begin
            side_count1 <= load_count[9] ? 10'd512 : load_count;
          end else begin
            side_count0 <= load_count[9] ? 10'd512 : load_count;
          end
        end else begin
          if (load_count != 10'd513) begin
            load_count <= load_count + 10'd1;
          end
          if (load_count == 10'd0) begin
            if (load_side) begin
              side_drop_end1 <= 12'd0;
            end else begin
              side_drop_end0 <= 12'd0;
            end
          end
          if (load_count[9]) begin
            if (load_side && word[50:39] > side_drop_end1) begin
              side_drop_end1 <= word[50:39];
            end
            if (!load_side && word[50:39] > side_drop_end0) begin
              side_drop_end0 <= word[50:39];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      edge_overrun <= 1'b0;
    end else begin
      edge_overrun <= take_word & ~word_terminator & (load_count == 10'd512);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_taken && (!skid_valid || take_word)) begin
      skid_data <= pin_data;
    end
  end

endmodule
