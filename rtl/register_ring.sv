// Register ring: serial frames, configuration and status registers, and their crossings to the core.
module register_ring (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         ring_frame,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         clk,
  input  logic         core_reset_n,
  output logic [6:0]   config_band_count,
  output logic [7:0]   config_pixel_threshold,
  output logic [8:0]   config_tile_threshold,
  output logic [15:0]  config_texture_threshold,
  output logic [15:0]  config_sad_margin,
  output logic [5:0]   config_min_blocks,
  output logic [9:0]   config_max_x_step,
  output logic [11:0]  config_max_scale_step,
  output logic [13:0]  config_initial_x_offset,
  output logic [16:0]  config_initial_scale,
  output logic         config_tracker_apply,
  output logic         start_request,
  output logic         mbist_request,
  output logic         ring_in_reset,
  input  logic [319:0] status_words
);

  localparam int FRAME_BITS = 41;
  localparam int DATA_START = 9;        // frame bit count at the first data bit
  localparam int STATUS_WORDS = 10;
  localparam int SEND_WIDTH = 17;       // widest configuration register

  // Register addresses, low nibble of the frame address
  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] BAND_COUNT = 4'h1;
  localparam logic [3:0] PIXEL_THRESHOLD = 4'h2;
  localparam logic [3:0] TILE_THRESHOLD = 4'h3;
  localparam logic [3:0] TEXTURE_THRESHOLD = 4'h4;
  localparam logic [3:0] SAD_MARGIN = 4'h5;
  localparam logic [3:0] MIN_BLOCKS = 4'h6;
  localparam logic [3:0] MAX_X_STEP = 4'h7;
  localparam logic [3:0] MAX_SCALE_STEP = 4'h8;
  localparam logic [3:0] INITIAL_X_OFFSET = 4'h9;
  localparam logic [3:0] INITIAL_SCALE = 4'hA;
  localparam logic [3:0] TRACKER_CONTROL = 4'hB;
  localparam int LAST_CONFIG = 11;

  // Reset values
  localparam logic [6:0] RESET_BAND_COUNT = 7'd8;
  localparam logic [7:0] RESET_PIXEL_THRESHOLD = 8'd40;
  localparam logic [8:0] RESET_TILE_THRESHOLD = 9'd8;
  localparam logic [15:0] RESET_TEXTURE_THRESHOLD = 16'd2000;
  localparam logic [15:0] RESET_SAD_MARGIN = 16'd256;
  localparam logic [5:0] RESET_MIN_BLOCKS = 6'd4;
  localparam logic [9:0] RESET_MAX_X_STEP = 10'd64;
  localparam logic [11:0] RESET_MAX_SCALE_STEP = 12'd328;
  localparam logic [13:0] RESET_INITIAL_X_OFFSET = 14'd0;
  localparam logic [16:0] RESET_INITIAL_SCALE = 17'd32768;
  localparam logic RESET_TRACKER_APPLY = 1'b1;

  // RESETS SEEN ACROSS

  logic core_alive;     // core side, low in core reset
  logic ring_alive;     // ring side, low in ring reset
  logic core_running;   // ring side
  logic ring_running;   // core side

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  synchronizer u_core_reset_seen (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (core_alive),
    .data_out (core_running)
  );

  synchronizer u_ring_reset_seen (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (ring_alive),
    .data_out (ring_running)
  );

  assign ring_in_reset = ~ring_running;

  // FRAME RECEIVER

  logic [5:0]            frame_count;      // bits taken in this frame, stops past the last
  logic                  frame_write;
  logic [7:0]            frame_address;
  logic [SEND_WIDTH-1:0] frame_data;       // only the low bits of the data field are kept
  logic                  frame_commit;
  logic                  read_start;
  logic                  read_insert;
  logic [30:0]           read_shift;
  logic [31:0]           read_value;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_count <= '0;
    end else if (!ring_frame) begin
      frame_count <= '0;
    end else if (frame_count <= 6'(FRAME_BITS)) begin
      frame_count <= frame_count + 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_frame) begin
      if (frame_count == 6'd0) begin
        frame_write <= ring_in;
      end
      if (frame_count >= 6'd1 && frame_count < 6'(DATA_START)) begin
        frame_address <= {frame_address[6:0], ring_in};
      end
      if (frame_count >= 6'(DATA_START)) begin
        frame_data <= {frame_data[SEND_WIDTH-2:0], ring_in};
      end
    end
  end

  assign frame_commit = !ring_frame && frame_count == 6'(FRAME_BITS) && frame_write;

  // READ DATA INSERTION

  // The whole word is latched at the first data bit, so a status copy arriving later in the frame can't mix into it
  assign read_start = ring_frame && frame_count == 6'(DATA_START) && !frame_write;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out <= 1'b0;
      read_insert <= 1'b0;
    end else begin
      if (!ring_frame) begin
        ring_out <= 1'b0;
      end else if (read_start) begin
        ring_out <= read_value[31];
      end else if (read_insert) begin
        ring_out <= read_shift[30];
      end else begin
        ring_out <= ring_in;
      end
      read_insert <= read_start || (read_insert && ring_frame && frame_count != 6'(FRAME_BITS - 1));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_start) begin
      read_shift <= read_value[30:0];
    end else if (read_insert) begin
      read_shift <= {read_shift[29:0], 1'b0};
    end
  end

  // CONFIGURATION REGISTER FILE

  logic [6:0]  ring_band_count;
  logic [7:0]  ring_pixel_threshold;
  logic [8:0]  ring_tile_threshold;
  logic [15:0] ring_texture_threshold;
  logic [15:0] ring_sad_margin;
  logic [5:0]  ring_min_blocks;
  logic [9:0]  ring_max_x_step;
  logic [11:0] ring_max_scale_step;
  logic [13:0] ring_initial_x_offset;
  logic [16:0] ring_initial_scale;
  logic        ring_tracker_apply;
  logic        config_write;

  assign config_write = frame_commit && frame_address[7:4] == 4'h0;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_band_count <= RESET_BAND_COUNT;
      ring_pixel_threshold <= RESET_PIXEL_THRESHOLD;
      ring_tile_threshold <= RESET_TILE_THRESHOLD;
      ring_texture_threshold <= RESET_TEXTURE_THRESHOLD;
      ring_sad_margin <= RESET_SAD_MARGIN;
      ring_min_blocks <= RESET_MIN_BLOCKS;
      ring_max_x_step <= RESET_MAX_X_STEP;
      ring_max_scale_step <= RESET_MAX_SCALE_STEP;
      ring_initial_x_offset <= RESET_INITIAL_X_OFFSET;
      ring_initial_scale <= RESET_INITIAL_SCALE;
      ring_tracker_apply <= RESET_TRACKER_APPLY;
    end else if (config_write) begin
      case (frame_address[3:0])
        BAND_COUNT: ring_band_count <= frame_data[6:0];
        PIXEL_THRESHOLD: ring_pixel_threshold <= frame_data[7:0];
        TILE_THRESHOLD: ring_tile_threshold <= frame_data[8:0];
        TEXTURE_THRESHOLD: ring_texture_threshold <= frame_data[15:0];
        SAD_MARGIN: ring_sad_margin <= frame_data[15:0];
        MIN_BLOCKS: ring_min_blocks <= frame_data[5:0];
        MAX_X_STEP: ring_max_x_step <= frame_data[9:0];
        MAX_SCALE_STEP: ring_max_scale_step <= frame_data[11:0];
        INITIAL_X_OFFSET: ring_initial_x_offset <= frame_data[13:0];
        INITIAL_SCALE: ring_initial_scale <= frame_data[16:0];
        TRACKER_CONTROL: ring_tracker_apply <= frame_data[0];
        default: ;
      endcase
    end
  end

  // REGISTER READ

  logic [STATUS_WORDS*32-1:0] status_copy;
  logic                       status_valid;

  always_comb begin
    read_value = '0;
    if (frame_address[7:4] == 4'h0) begin
      case (frame_address[3:0])
        BAND_COUNT: read_value = 32'(ring_band_count);
        PIXEL_THRESHOLD: read_value = 32'(ring_pixel_threshold);
        TILE_THRESHOLD: read_value = 32'(ring_tile_threshold);
        TEXTURE_THRESHOLD: read_value = 32'(ring_texture_threshold);
        SAD_MARGIN: read_value = 32'(ring_sad_margin);
        MIN_BLOCKS: read_value = 32'(ring_min_blocks);
        MAX_X_STEP: read_value = 32'(ring_max_x_step);
        MAX_SCALE_STEP: read_value = 32'(ring_max_scale_step);
        INITIAL_X_OFFSET: read_value = 32'(ring_initial_x_offset);
        INITIAL_SCALE: read_value = 32'(ring_initial_scale);
        TRACKER_CONTROL: read_value = 32'(ring_tracker_apply);
        default: ;
      endcase
    end
    for (int word = 0; word < STATUS_WORDS; word++) begin
      if (status_valid && frame_address == 8'h10 + 8'(word)) begin
        read_value = status_copy[32*word +: 32];
      end
    end
  end

  // CONFIGURATION SENDER

  logic [LAST_CONFIG:1]  config_dirty;     // waiting to be sent, by register address
  logic                  start_pending;
  logic                  mbist_pending;
  logic [3:0]            send_address;
  logic [SEND_WIDTH-1:0] send_value;
  logic                  send_launch;
  logic                  send_busy;
  logic                  send_toggle;
  logic                  send_acknowledge;
  logic [3:0]            hold_address;     // crossing data, no reset
  logic [SEND_WIDTH-1:0] hold_data;        // crossing data, no reset
  logic                  config_ack;

  // Commands go last, so that registers written ahead of a start reach the core first
  always_comb begin
    send_address = CONTROL;
    for (int index = LAST_CONFIG; index >= 1; index--) begin
      if (config_dirty[index]) begin
        send_address = 4'(index);
      end
    end
  end

  always_comb begin
    case (send_address)
      BAND_COUNT: send_value = SEND_WIDTH'(ring_band_count);
      PIXEL_THRESHOLD: send_value = SEND_WIDTH'(ring_pixel_threshold);
      TILE_THRESHOLD: send_value = SEND_WIDTH'(ring_tile_threshold);
      TEXTURE_THRESHOLD: send_value = SEND_WIDTH'(ring_texture_threshold);
      SAD_MARGIN: send_value = SEND_WIDTH'(ring_sad_margin);
      MIN_BLOCKS: send_value = SEND_WIDTH'(ring_min_blocks);
      MAX_X_STEP: send_value = SEND_WIDTH'(ring_max_x_step);
      MAX_SCALE_STEP: send_value = SEND_WIDTH'(ring_max_scale_step);
      INITIAL_X_OFFSET: send_value = SEND_WIDTH'(ring_initial_x_offset);
      INITIAL_SCALE: send_value = ring_initial_scale;
      TRACKER_CONTROL: send_value = SEND_WIDTH'(ring_tracker_apply);
      default: send_value = start_pending ? SEND_WIDTH'(1) : SEND_WIDTH'(2);
    endcase
  end

  synchronizer u_config_ack_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (config_ack),
    .data_out (send_acknowledge)
  );

  assign send_launch = core_running && !send_busy && (|config_dirty || start_pending || mbist_pending);

  // Everything is sent again once the core is out of reset, and commands made meanwhile are dropped
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      config_dirty <= '1;
      start_pending <= 1'b0;
      mbist_pending <= 1'b0;
      send_busy <= 1'b0;
      send_toggle <= 1'b0;
    end else if (!core_running) begin
      config_dirty <= '1;
      start_pending <= 1'b0;
      mbist_pending <= 1'b0;
      send_busy <= 1'b0;
      send_toggle <= 1'b0;
    end else begin
      for (int index = 1; index <= LAST_CONFIG; index++) begin
        if (config_write && frame_address[3:0] == 4'(index)) begin
          config_dirty[index] <= 1'b1;
        end else if (send_launch && send_address == 4'(index)) begin
          config_dirty[index] <= 1'b0;
        end
      end

      if (config_write && frame_address[3:0] == CONTROL && frame_data[0]) begin
        start_pending <= 1'b1;
      end else if (send_launch && send_address == CONTROL && start_pending) begin
        start_pending <= 1'b0;
      end

      if (config_write && frame_address[3:0] == CONTROL && frame_data[1] && !frame_data[0]) begin
        mbist_pending <= 1'b1;
      end else if (send_launch && send_address == CONTROL && !start_pending) begin
        mbist_pending <= 1'b0;
      end

      if (send_launch) begin
        send_busy <= 1'b1;
        send_toggle <= ~send_toggle;
      end else if (send_acknowledge == send_toggle) begin
        send_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_launch) begin
      hold_address <= send_address;
      hold_data <= send_value;
    end
  end

  // CONFIGURATION RECEIVER

  logic config_request_synced;
  logic config_request;
  logic config_accept;

  synchronizer u_config_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (send_toggle),
    .data_out (config_request_synced)
  );

  // The request takes one stage more than the ring reset, so that a toggle cleared by that
  // reset is always seen after ring_in_reset and is never taken as a new request
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_request <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      config_request <= config_request_synced;
      if (ring_in_reset) begin
        config_ack <= 1'b0;
      end else if (config_accept) begin
        config_ack <= ~config_ack;
      end
    end
  end

  assign config_accept = !ring_in_reset && config_request != config_ack;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_band_count <= RESET_BAND_COUNT;
      config_pixel_threshold <= RESET_PIXEL_THRESHOLD;
      config_tile_threshold <= RESET_TILE_THRESHOLD;
      config_texture_threshold <= RESET_TEXTURE_THRESHOLD;
      config_sad_margin <= RESET_SAD_MARGIN;
      config_min_blocks <= RESET_MIN_BLOCKS;
      config_max_x_step <= RESET_MAX_X_STEP;
      config_max_scale_step <= RESET_MAX_SCALE_STEP;
      config_initial_x_offset <= RESET_INITIAL_X_OFFSET;
      config_initial_scale <= RESET_INITIAL_SCALE;
      config_tracker_apply <= RESET_TRACKER_APPLY;
    end else if (config_accept) begin
      case (hold_address)
        BAND_COUNT: config_band_count <= hold_data[6:0];
        PIXEL_THRESHOLD: config_pixel_threshold <= hold_data[7:0];
        TILE_THRESHOLD: config_tile_threshold <= hold_data[8:0];
        TEXTURE_THRESHOLD: config_texture_threshold <= hold_data[15:0];
        SAD_MARGIN: config_sad_margin <= hold_data[15:0];
        MIN_BLOCKS: config_min_blocks <= hold_data[5:0];
        MAX_X_STEP: config_max_x_step <= hold_data[9:0];
        MAX_SCALE_STEP: config_max_scale_step <= hold_data[11:0];
        INITIAL_X_OFFSET: config_initial_x_offset <= hold_data[13:0];
        INITIAL_SCALE: config_initial_scale <= hold_data[16:0];
        TRACKER_CONTROL: config_tracker_apply <= hold_data[0];
        default: ;
      endcase
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_request <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      start_request <= config_accept && hold_address == CONTROL && hold_data[0];
      mbist_request <= config_accept && hold_address == CONTROL && hold_data[1];
    end
  end

  // STATUS SNAPSHOT, CORE SIDE

  logic                       status_toggle;
  logic                       status_ack;
  logic                       status_ack_seen;
  logic                       status_capture;
  logic [STATUS_WORDS*32-1:0] status_snapshot;   // crossing data, no reset

  synchronizer u_status_ack_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  // A new snapshot is taken as soon as the ring has copied the last one
  assign status_capture = !ring_in_reset && status_ack_seen == status_toggle;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_toggle <= 1'b0;
    end else if (ring_in_reset) begin
      status_toggle <= 1'b0;
    end else if (status_capture) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_snapshot <= status_words;
    end
  end

  // STATUS COPY, RING SIDE

  logic status_request;
  logic status_copy_enable;

  // A toggle cleared by a core reset can still be copied once, which is harmless because the
  // snapshot stops changing as soon as the core enters reset
  synchronizer u_status_request_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (status_toggle),
    .data_out (status_request)
  );

  assign status_copy_enable = core_running && status_request != status_ack;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else if (!core_running) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else if (status_copy_enable) begin
      status_ack <= ~status_ack;
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_copy_enable) begin
      status_copy <= status_snapshot;
    end
  end

endmodule
