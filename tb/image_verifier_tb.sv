`timescale 1ns / 1fs

module image_verifier_tb;

  localparam int CONFIG_DEPTH = 256;
  localparam int DISPLAY_DEPTH = 65536;
  localparam int CAMERA_DEPTH = 524288;
  localparam int RECORD_DEPTH = 65536;
  localparam int STATUS_DEPTH = 16;
  localparam int LINE_WORDS = 512;
  localparam int LINE_DEPTH = 4096;
  localparam int BAND_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int MISSES_SHOWN = 4;
  localparam int FIT_SETTLE_CYCLES = 5000;

  localparam int CORE = 1;
  localparam int RING = 2;
  localparam int BOTH = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_STALL = 3;
  localparam int READY_MIXED = 4;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_BAND_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_PIXEL_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_TILE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_X_OFFSET = 8'h11;
  localparam logic [7:0] ADDRESS_Y_OFFSET = 8'h12;
  localparam logic [7:0] ADDRESS_SCALE = 8'h13;
  localparam logic [7:0] ADDRESS_FIT = 8'h14;
  localparam logic [7:0] ADDRESS_OVERRUN = 8'h15;
  localparam logic [7:0] ADDRESS_FIFO_OVERFLOW = 8'h16;
  localparam logic [7:0] ADDRESS_MBIST_FAIL = 8'h17;
  localparam logic [7:0] ADDRESS_LINE_CYCLES = 8'h18;
  localparam logic [7:0] ADDRESS_SEARCH_CYCLES = 8'h19;
  localparam logic [7:0] ADDRESS_UNMAPPED = 8'h7F;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_MBIST = 32'h2;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_MBIST_BUSY = 1;
  localparam int STATUS_MBIST_DONE = 2;
  localparam int STATUS_MBIST_PASS = 3;
  localparam int STATUS_START_IGNORED = 4;

  // CLOCKS

  real period_ns;
  logic clk;
  logic ring_clk;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.8125;
    end
    // The odd offset keeps clk edges off ring_clk edges and off every reset change
    clk = 1'b0;
    #1.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic        rst_n;
  logic        ring_rst_n;
  logic        display_valid;
  logic        display_ready;
  logic [63:0] display_data;
  logic        camera_valid;
  logic        camera_ready;
  logic [31:0] camera_data;
  logic        defect_valid;
  logic        defect_ready;
  logic [31:0] defect_data;
  logic        ring_frame;
  logic        ring_in;
  logic        ring_out;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  image_verifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .display_valid (display_valid),
    .display_ready (display_ready),
    .display_data  (display_data),
    .camera_valid  (camera_valid),
    .camera_ready  (camera_ready),
    .camera_data   (camera_data),
    .defect_valid  (defect_valid),
    .defect_ready  (defect_ready),
    .defect_data   (defect_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_frame    (ring_frame),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURES

  int error_count = 0;
  string test_name;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, ERROR_LIMIT);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
    end
    $finish;
  endtask

  longint unsigned watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // CASE FILES

  logic [63:0] hex_values [$];
  logic [39:0] case_config [CONFIG_DEPTH];
  logic [63:0] case_display [DISPLAY_DEPTH];
  logic [31:0] case_camera [CAMERA_DEPTH];
  logic [31:0] case_records [RECORD_DEPTH];
  logic [39:0] case_status [STATUS_DEPTH];
  logic [39:0] case_bands [4 * BAND_DEPTH];
  int config_count;
  int display_count;
  int camera_count;
  int case_record_count;
  int status_count;
  int bands_count;
  int band_count;
  logic [31:0] case_band_count_value;

  task automatic read_hex(input string path, input int width);
    int fd;
    int code;
    logic [63:0] value;
    hex_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) break;
      if (width < 64 && (value >> width) != 0) begin
        fail($sformatf("%s line %0d: value %h wider than %0d bits", path, hex_values.size() + 1, value, width));
      end
      hex_values.push_back(value);
    end
    if (!$feof(fd)) begin
      fail($sformatf("%s line %0d: not a hex value", path, hex_values.size() + 1));
    end
    $fclose(fd);
  endtask

  task automatic expect_count(input string path, input int count, input int depth);
    if (hex_values.size() != count) begin
      fail($sformatf("%s holds %0d values, sizes.hex gives %0d", path, hex_values.size(), count));
    end
    if (count > depth) begin
      fail($sformatf("%s: %0d values exceed the bench's %0d", path, count, depth));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int terminators;
    int earlier_errors;
    folder = {"tests/cases/", name, "/"};
    earlier_errors = error_count;

    read_hex({folder, "sizes.hex"}, 32);
    if (hex_values.size() != 6) begin
      fail($sformatf("%ssizes.hex holds %0d values, not 6", folder, hex_values.size()));
      finish_run();
    end
    config_count = int'(hex_values[0]);
    display_count = int'(hex_values[1]);
    camera_count = int'(hex_values[2]);
    case_record_count = int'(hex_values[3]);
    status_count = int'(hex_values[4]);
    bands_count = int'(hex_values[5]);

    read_hex({folder, "config.hex"}, 40);
    expect_count({folder, "config.hex"}, config_count, CONFIG_DEPTH);
    foreach (hex_values[i]) if (i < CONFIG_DEPTH) case_config[i] = hex_values[i][39:0];

    read_hex({folder, "display.hex"}, 64);
    expect_count({folder, "display.hex"}, display_count, DISPLAY_DEPTH);
    foreach (hex_values[i]) if (i < DISPLAY_DEPTH) case_display[i] = hex_values[i];

    read_hex({folder, "camera.hex"}, 32);
    expect_count({folder, "camera.hex"}, camera_count, CAMERA_DEPTH);
    foreach (hex_values[i]) if (i < CAMERA_DEPTH) case_camera[i] = hex_values[i][31:0];

    if (case_record_count > 0) begin
      read_hex({folder, "records.hex"}, 32);
      expect_count({folder, "records.hex"}, case_record_count, RECORD_DEPTH);
      foreach (hex_values[i]) if (i < RECORD_DEPTH) case_records[i] = hex_values[i][31:0];
    end

    read_hex({folder, "status.hex"}, 40);
    expect_count({folder, "status.hex"}, status_count, STATUS_DEPTH);
    foreach (hex_values[i]) if (i < STATUS_DEPTH) case_status[i] = hex_values[i][39:0];

    read_hex({folder, "bands.hex"}, 40);
    expect_count({folder, "bands.hex"}, bands_count, 4 * BAND_DEPTH);
    foreach (hex_values[i]) if (i < 4 * BAND_DEPTH) case_bands[i] = hex_values[i][39:0];

    // Derived sizes
    case_band_count_value = 32'd8;
    for (int i = 0; i < config_count && i < CONFIG_DEPTH; i++) begin
      if (case_config[i][39:32] == ADDRESS_BAND_COUNT) case_band_count_value = case_config[i][31:0];
    end
    band_count = (case_band_count_value[6:0] == 0) ? 64 : int'(case_band_count_value[6:0]);
    if (camera_count != band_count * 64 * LINE_WORDS) begin
      fail($sformatf("case %s: %0d camera words for %0d bands", name, camera_count, band_count));
    end
    terminators = 0;
    for (int i = 0; i < display_count && i < DISPLAY_DEPTH; i++) begin
      if (case_display[i][50:39] <= case_display[i][62:51]) terminators++;
    end
    if (terminators != band_count) begin
      fail($sformatf("case %s: %0d terminators for %0d bands", name, terminators, band_count));
    end
    if (bands_count != 4 * band_count) begin
      fail($sformatf("case %s: %0d lines in bands.hex for %0d bands", name, bands_count, band_count));
    end
    for (int i = 0; i < bands_count && i < 4 * BAND_DEPTH; i++) begin
      if (case_bands[i][39:32] != ((i % 4 == 0) ? ADDRESS_FIT : ADDRESS_X_OFFSET + 8'(i % 4 - 1))) begin
        fail($sformatf("case %s: bands.hex line %0d has address %h", name, i + 1, case_bands[i][39:32]));
      end
    end
    if (error_count != earlier_errors) finish_run();
    $display("case %s: %0d bands, %0d display records, %0d expected records", name, band_count, display_count, case_record_count);
  endtask

  // CONFIGURATION REGISTERS

  function automatic logic [31:0] config_mask(input int address);
    case (address)
      1:       return 32'h0000_007F;
      2:       return 32'h0000_00FF;
      3:       return 32'h0000_01FF;
      4:       return 32'h0000_FFFF;
      5:       return 32'h0000_FFFF;
      6:       return 32'h0000_003F;
      7:       return 32'h0000_03FF;
      8:       return 32'h0000_0FFF;
      9:       return 32'h0000_3FFF;
      10:      return 32'h0001_FFFF;
      11:      return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input int address);
    case (address)
      1:       return 32'd8;
      2:       return 32'd40;
      3:       return 32'd8;
      4:       return 32'd2000;
      5:       return 32'd256;
      6:       return 32'd4;
      7:       return 32'd64;
      8:       return 32'd328;
      10:      return 32'd32768;
      11:      return 32'd1;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] config_shadow [12];

  task automatic reset_shadow();
    for (int address = 0; address < 12; address++) config_shadow[address] = config_reset(address);
  endtask

  // RING HOST

  event ring_frame_fall;
  int ring_latency = 1;
  realtime first_bit_edge = 0;

  // Frame bits are driven on the falling edge and ring_out is captured there too,
  // so capture i holds what the block drove after the rising edge before it.
  task automatic ring_transfer(input logic [40:0] frame, input int length, input bit check_echo,
                               output logic [31:0] read_data, output logic [63:0] captured);
    int total;
    int stream_index;
    logic expected;
    bit echo_failed;
    total = length + ring_latency + 2;
    captured = '0;
    for (int i = 0; i < total; i++) begin
      @(negedge ring_clk);
      if (i == 0) first_bit_edge = $realtime + 20.0;
      captured[i] = ring_out;
      if (i < length) begin
        ring_frame = 1'b1;
        ring_in = (i < 41) ? frame[40 - i] : 1'b0;
      end else begin
        ring_frame = 1'b0;
        ring_in = 1'b0;
        if (i == length) begin
          if (length == 41 && frame[40] && ring_rst_n && frame[39:32] >= 1 && frame[39:32] <= 11) begin
            config_shadow[frame[35:32]] = frame[31:0] & config_mask(int'(frame[39:32]));
          end
          -> ring_frame_fall;
        end
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      read_data[bit_index] = captured[40 - bit_index + ring_latency];
    end

    if (check_echo) begin
      echo_failed = 0;
      for (int i = 0; i < total; i++) begin
        stream_index = i - ring_latency;
        if (stream_index < 0 || stream_index >= length || stream_index >= 41) begin
          expected = 1'b0;
        end else if (!frame[40] && stream_index >= 9) begin
          continue;
        end else begin
          expected = frame[40 - stream_index];
        end
        if (captured[i] !== expected && !echo_failed) begin
          echo_failed = 1;
          fail($sformatf("ring_out echo of frame %h (%0d bits): bit %0d of the capture is %b, expected %b",
                         frame, length, i, captured[i], expected));
        end
      end
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [63:0] captured;
    ring_transfer({1'b1, address, data}, 41, 1'b1, unused, captured);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [63:0] captured;
    ring_transfer({1'b0, address, 32'h0}, 41, 1'b1, data, captured);
  endtask

  // Finds the echo latency from the leading one of a write to an unmapped address.
  task automatic ring_calibrate(input bit expect_one_cycle);
    logic [31:0] unused;
    logic [63:0] captured;
    int found;
    ring_latency = 4;
    ring_transfer({1'b1, ADDRESS_UNMAPPED, 32'h0}, 41, 1'b0, unused, captured);
    found = 0;
    for (int i = 4; i >= 0; i--) if (captured[i]) found = i;
    if (found == 0) begin
      fail("ring_out never echoes the first bit of a frame");
      finish_run();
    end
    ring_latency = found;
    if (expect_one_cycle && ring_latency != 1) begin
      fail($sformatf("ring_out echoes ring_in %0d ring_clk cycles later, not one", ring_latency));
    end
  endtask

  task automatic read_config_back(input bit all_registers);
    logic [31:0] value;
    for (int address = 0; address < 12; address++) begin
      if (!all_registers && address != int'(ADDRESS_BAND_COUNT) && address != int'(ADDRESS_PIXEL_THRESHOLD)) continue;
      ring_read(address[7:0], value);
      if (value !== config_shadow[address]) begin
        fail($sformatf("configuration register %h reads %h, expected %h", address, value, config_shadow[address]));
      end
    end
  endtask

  task automatic write_case_config();
    for (int i = 0; i < config_count; i++) ring_write(case_config[i][39:32], case_config[i][31:0]);
  endtask

  // STREAM DRIVERS

  // The netlist runs fill uninitialised bench variables at random, so every flag starts here
  bit display_enable = 0;
  bit display_terminators = 0;
  bit display_junk = 0;
  int display_index = 0;
  int display_terminator_count = 0;
  int display_gap = 0;
  longint unsigned display_last_cycle = 0;

  bit camera_enable = 0;
  bit camera_blank = 0;
  bit camera_junk = 0;
  bit camera_full_rate_check = 0;
  int camera_index = 0;
  longint unsigned camera_line_cycle [LINE_DEPTH];
  realtime camera_line_time [LINE_DEPTH];

  bit ports_closed = 0;
  bit defect_closed = 0;
  bit closed_reported = 0;
  bit defect_closed_reported = 0;
  bit full_rate_reported = 0;
  bit period_check = 0;
  bit stall_reset = 0;
  bit label_stalled = 0;
  int period_misses = 0;
  int line_cycles_misses = 0;
  int record_misses = 0;
  int settled_tile_row = -1;
  int settled_records = 0;
  bit random_traffic = 0;

  // RESET TRACKING

  // Outputs are judged only once both resets have been low for RESET_ACTED_CYCLES
  // rising edges of their own clocks. Before that a netlist run may show the random
  // start state of flip-flops that the reset has not reached yet.
  localparam int RESET_ACTED_CYCLES = 4;

  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit reset_acted = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) core_reset_edges <= 0;
    else if (core_reset_edges < RESET_ACTED_CYCLES) core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b0) ring_reset_edges <= 0;
    else if (ring_reset_edges < RESET_ACTED_CYCLES) ring_reset_edges <= ring_reset_edges + 1;
  end

  always @(core_reset_edges or ring_reset_edges) begin
    if (core_reset_edges >= RESET_ACTED_CYCLES && ring_reset_edges >= RESET_ACTED_CYCLES) reset_acted = 1;
  end

  // Inputs are driven on the falling edge, where ready is already stable for the
  // next rising edge. A handshake is therefore counted when valid is set.
  always @(negedge clk) begin
    if (reset_acted && ports_closed && (display_ready || camera_ready) && !closed_reported) begin
      closed_reported = 1;
      fail($sformatf("port ready while it must be closed (display_ready %b, camera_ready %b)", display_ready, camera_ready));
    end
    if (reset_acted && defect_closed && defect_valid && !defect_closed_reported) begin
      defect_closed_reported = 1;
      fail("defect_valid high while it must be low");
    end
    if (camera_full_rate_check && camera_index >= 3 * LINE_WORDS && camera_index < camera_count
        && !camera_ready && !full_rate_reported) begin
      full_rate_reported = 1;
      fail($sformatf("camera_ready low at camera word %0d after line 2 was accepted", camera_index));
    end
  end

  // Display list
  always @(negedge clk) begin
    if (random_traffic) begin
      display_valid = 1'($urandom);
      display_data = {$urandom, $urandom};
    end else if (display_enable && display_terminators && display_gap > 0) begin
      // Terminators are spaced so that a taken word is seen before the next is offered
      display_valid = 1'b0;
      display_gap--;
    end else if (display_enable && display_terminators) begin
      display_valid = 1'b1;
      display_data = 64'h0;
      if (display_ready) begin
        display_terminator_count++;
        display_gap = 3;
      end
    end else if (display_enable && display_index < display_count) begin
      display_valid = 1'b1;
      display_data = case_display[display_index];
      if (display_ready) begin
        display_index++;
        display_last_cycle = cycle + 1;
      end
    end else if (display_junk) begin
      display_valid = 1'b1;
      display_data = {$urandom, $urandom};
      if (display_ready) begin
        fail($sformatf("display word taken %0d cycles after the label's last terminator", cycle + 1 - display_last_cycle));
      end
    end else begin
      display_valid = 1'b0;
    end
  end

  // Camera
  always @(negedge clk) begin
    if (random_traffic) begin
      camera_valid = 1'($urandom);
      camera_data = $urandom;
    end else if (camera_enable && camera_index < camera_count) begin
      camera_valid = 1'b1;
      camera_data = camera_blank ? 32'h0 : case_camera[camera_index];
      if (camera_ready) begin
        if (camera_index % LINE_WORDS == 0 && camera_index / LINE_WORDS < LINE_DEPTH) begin
          camera_line_cycle[camera_index / LINE_WORDS] = cycle + 1;
          camera_line_time[camera_index / LINE_WORDS] = $realtime + period_ns / 2.0;
          if (period_check && camera_index >= 4 * LINE_WORDS) check_line_spacing(camera_index / LINE_WORDS);
        end
        camera_index++;
      end
    end else if (camera_junk) begin
      camera_valid = 1'b1;
      camera_data = $urandom;
      if (camera_ready && !ports_closed) fail("camera word taken after the label's last word");
    end else begin
      camera_valid = 1'b0;
    end
  end

  // At full rate camera line c starts exactly one period after line c - 1
  task automatic check_line_spacing(input int line);
    longint unsigned spacing;
    spacing = camera_line_cycle[line] - camera_line_cycle[line - 1];
    if (spacing != 64'd512) begin
      period_misses++;
      if (period_misses <= MISSES_SHOWN) begin
        fail($sformatf("camera line %0d starts %0d cycles after line %0d, expected 512", line, spacing, line - 1));
      end
    end
  endtask

  // DEFECT CONSUMER

  logic [31:0] expected_records [RECORD_DEPTH];
  int expected_count = 0;
  int received_count = 0;
  int expected_pointer = 0;
  bit subsequence_mode = 0;
  int ready_policy = READY_ALWAYS;
  bit defect_hold_pending = 0;
  logic [31:0] defect_hold_data;

  always @(negedge clk) begin
    if (defect_hold_pending && (!defect_valid || defect_data !== defect_hold_data)) begin
      fail($sformatf("defect record %h withdrawn before it was taken (valid %b, data %h)",
                     defect_hold_data, defect_valid, defect_data));
    end

    if (random_traffic) begin
      defect_ready = 1'($urandom);
    end else begin
      case (ready_policy)
        READY_RANDOM:    defect_ready = 1'($urandom);
        READY_ALTERNATE: defect_ready = cycle[0];
        READY_STALL:     defect_ready = 1'b0;
        READY_MIXED: begin
          case ((cycle >> 10) % 3)
            0:       defect_ready = cycle[0];
            1:       defect_ready = 1'($urandom);
            default: defect_ready = ($urandom % 4) == 0;
          endcase
        end
        default:         defect_ready = 1'b1;
      endcase
    end

    defect_hold_pending = reset_acted && !random_traffic && defect_valid && !defect_ready;
    defect_hold_data = defect_data;
    if (reset_acted && !random_traffic && defect_valid && defect_ready) receive_record(defect_data);
  end

  task automatic receive_record(input logic [31:0] record);
    int search;
    if (settled_tile_row >= 0 && int'(record[23:16]) >= settled_tile_row) settled_records++;
    if (subsequence_mode) begin
      search = expected_pointer;
      while (search < expected_count && expected_records[search] !== record) search++;
      if (search == expected_count) begin
        fail($sformatf("record %0d (%h) is not in the expected order after expected record %0d",
                       received_count, record, expected_pointer));
      end else begin
        expected_pointer = search + 1;
      end
    end else if (received_count >= expected_count) begin
      record_misses++;
      if (record_misses <= MISSES_SHOWN) fail($sformatf("extra record %0d: %h", received_count, record));
    end else if (record !== expected_records[received_count]) begin
      record_misses++;
      if (record_misses <= MISSES_SHOWN) begin
        fail($sformatf("record %0d is %h, expected %h", received_count, record, expected_records[received_count]));
      end
    end
    received_count++;
  endtask

  task automatic expect_case_records();
    expected_count = case_record_count;
    for (int i = 0; i < case_record_count; i++) expected_records[i] = case_records[i];
    subsequence_mode = 0;
  endtask

  // RESETS

  realtime release_time = 0;
  realtime clk_rise_time = 0;

  always @(posedge clk) clk_rise_time = $realtime;

  // ring_clk rises at 20 + 40k ns
  function automatic realtime ring_edge_after(input realtime moment);
    return 20.0 + 40.0 * ($floor((moment - 20.0) / 40.0) + 1.0);
  endfunction

  function automatic realtime clk_edge_after(input realtime moment);
    return clk_rise_time + period_ns * ($floor((moment - clk_rise_time) / period_ns) + 1.0);
  endfunction

  task automatic pulse_reset(input int kind, input bit sweep_traffic);
    realtime asserted;
    @(posedge clk);
    #0.5;
    asserted = $realtime;
    if ((kind & CORE) != 0) rst_n = 1'b0;
    if ((kind & RING) != 0) begin
      ring_rst_n = 1'b0;
      reset_shadow();
    end

    // Settle before the closed checks
    if ((kind & CORE) != 0) begin
      defect_hold_pending = 0;
      #(2.0 * period_ns);
      defect_closed = 1;
      defect_closed_reported = 0;
    end else begin
      #120;
    end
    ports_closed = 1;
    closed_reported = 0;

    // Offer traffic through the reset and past its end
    camera_full_rate_check = 0;
    display_index = 0;
    camera_index = 0;
    display_enable = 1;
    display_terminators = sweep_traffic;
    camera_enable = !sweep_traffic;
    camera_junk = 1;

    #(320.0 - ($realtime - asserted));
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  always @(negedge ring_clk) begin
    if (reset_acted && !ring_rst_n && ring_out) fail("ring_out high while ring_rst_n is low");
  end

  // Every chain end is gated by scan_en, so scan_out is 0 whenever scan_en is.
  // Only the first violation is reported, so that later checks still print.
  bit scan_reported = 0;

  always @(negedge clk) begin
    if (reset_acted && scan_en === 1'b0 && scan_out !== 16'h0 && !scan_reported) begin
      scan_reported = 1;
      fail($sformatf("scan_out is %h while scan_en is low", scan_out));
    end
  end

  task automatic power_on(input bit random_state);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    ring_frame = 1'b0;
    ring_in = 1'b0;
    defect_ready = 1'b1;
    ready_policy = READY_ALWAYS;
    reset_shadow();
    // Random traffic before the first reset
    if (random_state) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      random_traffic = 1;
      repeat (4 + $urandom % 60) begin
        @(negedge ring_clk);
        ring_frame = 1'($urandom);
        ring_in = 1'($urandom);
      end
      @(negedge ring_clk);
      ring_frame = 1'b0;
      random_traffic = 0;
      pulse_reset(BOTH, 0);
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      display_valid = 1'b0;
      camera_valid = 1'b0;
      ports_closed = 1;
      defect_closed = 1;
      #320;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      ports_closed = 1;
      defect_closed = 1;
    end
    wait_cycles(8);
    ring_calibrate(0);
  endtask

  // LABELS

  // TRACKER MONITOR

  bit poll_search = 0;
  bit band_checks = 0;
  bit quick_finish = 0;
  longint unsigned label_start_cycle = 0;
  bit search_seen [BAND_DEPTH];
  logic [31:0] search_cycles [BAND_DEPTH];
  logic [31:0] middle_line_cycles;
  bit middle_line_read;
  bit fit_seen [BAND_DEPTH];
  logic [31:0] fit_values [BAND_DEPTH];
  bit offsets_seen [BAND_DEPTH];
  logic [31:0] offset_values [BAND_DEPTH][3];

  task automatic clear_tracker_monitor();
    for (int band = 0; band < BAND_DEPTH; band++) begin
      search_seen[band] = 0;
      fit_seen[band] = 0;
      offsets_seen[band] = 0;
    end
    middle_line_read = 0;
    label_start_cycle = cycle;
  endtask

  // FIT is read continuously so that the fit of every band is seen, and the offsets
  // once in mid-band, where camera line c falls in period c + 1 to c + 3.
  task automatic poll_tracker_once();
    logic [31:0] fit;
    logic [31:0] value;
    int band;
    int line;
    ring_read(ADDRESS_FIT, fit);
    band = int'(fit[13:8]);
    // A status copy taken before the start may still arrive just after it
    if (fit[16] && cycle > label_start_cycle + longint'(FIT_SETTLE_CYCLES)) begin
      if (!fit_seen[band]) begin
        fit_seen[band] = 1;
        fit_values[band] = fit;
      end else if (fit_values[band] !== fit) begin
        fail($sformatf("FIT of band %0d changed from %h to %h", band, fit_values[band], fit));
        fit_values[band] = fit;
      end
      if (poll_search && !search_seen[band]) begin
        ring_read(ADDRESS_SEARCH_CYCLES, value);
        search_seen[band] = 1;
        search_cycles[band] = value;
      end
    end
    if (poll_search && !middle_line_read && camera_index > camera_count / 2) begin
      ring_read(ADDRESS_LINE_CYCLES, middle_line_cycles);
      middle_line_read = 1;
    end
    if (period_check && camera_index >= 4 * LINE_WORDS && camera_index < camera_count) begin
      ring_read(ADDRESS_LINE_CYCLES, value);
      if (value != 32'd512) begin
        line_cycles_misses++;
        if (line_cycles_misses <= MISSES_SHOWN) begin
          fail($sformatf("LINE_CYCLES reads %0d at camera line %0d, expected 512", value, camera_index / LINE_WORDS));
        end
      end
    end
    line = camera_index / LINE_WORDS;
    band = line / 64;
    if (band < band_count && line % 64 >= 8 && line % 64 < 56 && !offsets_seen[band]) begin
      ring_read(ADDRESS_X_OFFSET, offset_values[band][0]);
      ring_read(ADDRESS_Y_OFFSET, offset_values[band][1]);
      ring_read(ADDRESS_SCALE, offset_values[band][2]);
      offsets_seen[band] = 1;
    end
  endtask

  task automatic check_band_results();
    logic [31:0] expected;
    for (int band = 0; band < band_count; band++) begin
      expected = case_bands[4 * band][31:0];
      if (quick_finish && band == band_count - 1) begin
        // The next start ends this search, so its fit may or may not be reported
      end else if (expected[16] && !fit_seen[band]) begin
        fail($sformatf("no fit reported for band %0d, expected FIT %h", band, expected));
      end else if (expected[16] && fit_values[band] !== expected) begin
        fail($sformatf("FIT of band %0d reads %h, expected %h", band, fit_values[band], expected));
      end else if (!expected[16] && fit_seen[band]) begin
        fail($sformatf("FIT %h reported for band %0d, which makes no fit", fit_values[band], band));
      end
      if (!offsets_seen[band]) begin
        fail($sformatf("offsets of band %0d not read in mid-band", band));
        continue;
      end
      for (int i = 0; i < 3; i++) begin
        expected = case_bands[4 * band + 1 + i][31:0];
        if (offset_values[band][i] !== expected) begin
          fail($sformatf("status register %h reads %h in band %0d, expected %h",
                         case_bands[4 * band + 1 + i][39:32], offset_values[band][i], band, expected));
        end
      end
    end
  endtask

  task automatic idle_step();
    if (band_checks || poll_search) poll_tracker_once();
    else @(negedge clk);
  endtask

  task automatic prepare_streams();
    display_index = 0;
    camera_index = 0;
    display_terminators = 0;
    display_enable = 1;
    display_junk = 1;
    camera_enable = 1;
    camera_junk = 1;
  endtask

  task automatic start_label(input logic [31:0] control);
    fork
      ring_write(ADDRESS_CONTROL, control);
      begin
        @(ring_frame_fall);
        clear_tracker_monitor();
        band_checks = 0;
        received_count = 0;
        expected_pointer = 0;
        ports_closed = 0;
        defect_closed = 0;
      end
    join
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_read(ADDRESS_STATUS, value);
  endtask

  task automatic wait_idle(input longint unsigned timeout);
    logic [31:0] status;
    longint unsigned deadline;
    deadline = cycle + timeout;
    do begin
      read_status(status);
      if (band_checks || poll_search) poll_tracker_once();
    end while (status[STATUS_BUSY] && cycle < deadline);
    if (status[STATUS_BUSY]) fail("STATUS.BUSY still set at the end of the label");
  endtask

  // The fit of the last band may be reported after the label, so reads repeat until they match.
  // No fit of the last two bands applies, so the offsets and scale keep those of the last band.
  task automatic check_case_status(input bit override_overflow, input logic [31:0] overflow);
    logic [31:0] value [STATUS_DEPTH];
    logic [31:0] expected [STATUS_DEPTH];
    logic [7:0] address;
    bit matched;
    longint unsigned deadline;
    deadline = cycle + 40000;
    for (int i = 0; i < status_count; i++) begin
      address = case_status[i][39:32];
      expected[i] = case_status[i][31:0];
      if (override_overflow && address == ADDRESS_FIFO_OVERFLOW) expected[i] = overflow;
      if (address >= ADDRESS_X_OFFSET && address <= ADDRESS_SCALE) begin
        expected[i] = case_bands[4 * (band_count - 1) + 1 + int'(address - ADDRESS_X_OFFSET)][31:0];
      end
    end
    do begin
      matched = 1;
      for (int i = 0; i < status_count; i++) begin
        if (quick_finish && case_status[i][39:32] == ADDRESS_FIT) continue;
        ring_read(case_status[i][39:32], value[i]);
        if (value[i] !== expected[i]) matched = 0;
      end
      if (band_checks || poll_search) poll_tracker_once();
    end while (!matched && cycle < deadline);
    for (int i = 0; i < status_count; i++) begin
      if (quick_finish && case_status[i][39:32] == ADDRESS_FIT) continue;
      if (value[i] !== expected[i]) begin
        fail($sformatf("status register %h reads %h, expected %h", case_status[i][39:32], value[i], expected[i]));
      end
    end
  endtask

  // Only the first misses of a label are printed, so that a later case of the run still shows
  task automatic report_misses();
    if (period_misses > MISSES_SHOWN || line_cycles_misses > MISSES_SHOWN) begin
      fail($sformatf("%0d camera lines not 512 cycles after the one before, %0d LINE_CYCLES reads not 512",
                     period_misses, line_cycles_misses));
    end
    if (record_misses > MISSES_SHOWN) fail($sformatf("%0d records wrong or extra in this label", record_misses));
    period_misses = 0;
    line_cycles_misses = 0;
    record_misses = 0;
  endtask

  task automatic run_label(input logic [31:0] control);
    write_case_config();
    prepare_streams();
    start_label(control);
    band_checks = 1;
  endtask

  task automatic finish_label(input bit override_overflow, input logic [31:0] overflow);
    longint unsigned deadline;
    deadline = cycle + longint'((64 * band_count + 8) * LINE_WORDS * 3);

    while (camera_index < camera_count && cycle < deadline) idle_step();
    if (camera_index < camera_count) begin
      fail($sformatf("label stalled: %0d of %0d camera words and %0d of %0d display records taken",
                     camera_index, camera_count, display_index, display_count));
      if (!stall_reset) finish_run();
      report_misses();
      label_stalled = 1;
      return;
    end
    wait_idle(100000);
    if (display_index != display_count) begin
      fail($sformatf("only %0d of %0d display records taken by the end of the label", display_index, display_count));
    end
    check_case_status(override_overflow, overflow);
    if (band_checks) check_band_results();

    // Drain
    deadline = cycle + 20000;
    while (!subsequence_mode && received_count < expected_count && cycle < deadline) @(negedge clk);
    if (!quick_finish) wait_cycles(1000);
    if (!subsequence_mode && received_count != expected_count) begin
      fail($sformatf("%0d records received, expected %0d", received_count, expected_count));
    end
    report_misses();
  endtask

  // WORKLOAD

  task automatic report_workload_figures();
    int first_line;
    int last_line;
    real average;
    int passes;
    int band;
    int searched;
    real row_cycles;
    real row_start;
    real row_previous_end;
    real window_centre;
    int lines;

    lines = 64 * band_count;
    first_line = lines / 3;
    last_line = 2 * lines / 3;
    average = real'(camera_line_cycle[last_line] - camera_line_cycle[first_line]) / real'(last_line - first_line);
    if (average == real'(int'(average))) $display("FIGURE cycles_per_line %0d", int'(average));
    else $display("FIGURE cycles_per_line %0.2f", average);
    if (average > 512.0) fail($sformatf("average period %0.2f cycles exceeds 512", average));
    if (!middle_line_read) fail("LINE_CYCLES was not read in mid-label");
    else if (middle_line_cycles != 32'd512) fail($sformatf("LINE_CYCLES reads %0d in mid-label, expected 512", middle_line_cycles));

    // Search cycles
    passes = 0;
    searched = 0;
    for (band = 0; band < band_count; band++) begin
      if (!search_seen[band]) continue;
      searched++;
      $display("FIGURE search_cycles_band_%0d %0d", band, search_cycles[band]);
      if (search_cycles[band] % 1024 != 0 || search_cycles[band] / 1024 < 11 || search_cycles[band] / 1024 > 36) begin
        fail($sformatf("band %0d search took %0d cycles, not 1,024 times a pass count of 11 to 36", band, search_cycles[band]));
      end else if (passes == 0) begin
        passes = int'(search_cycles[band] / 1024);
      end else if (search_cycles[band] / 1024 != passes) begin
        fail($sformatf("band %0d search took %0d cycles, band 0 took %0d", band, search_cycles[band], passes * 1024));
      end
    end
    for (band = 0; band < band_count; band++) begin
      if (!search_seen[band] && (passes <= 32 || band % 2 == 0)) begin
        fail($sformatf("no fit was reported for band %0d", band));
      end
    end

    // Power window inside block row 1 of band 1
    if (!search_seen[0]) begin
      fail("no search length for the power window");
    end else begin
      band = (band_count > 1) ? 1 : 0;
      row_cycles = real'(search_cycles[0]) / 4.0;
      row_previous_end = camera_line_time[64 * band + 47] + row_cycles * period_ns;
      row_start = camera_line_time[64 * band + 63];
      if (row_previous_end > row_start) row_start = row_previous_end;
      window_centre = row_start + row_cycles * period_ns / 2.0;
      $display("FIGURE power_window_start_ns %0d", int'(window_centre - 500.0 * period_ns));
      $display("FIGURE power_window_end_ns %0d", int'(window_centre + 500.0 * period_ns));
    end
  endtask

  // The threshold label is started as soon as the validity label ends, while the
  // last band of the validity label is still being searched.
  task automatic test_validity();
    load_case("validity");
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 4 + 300000);
    power_on(0);
    expect_case_records();
    run_label(CONTROL_START);
    quick_finish = 1;
    finish_label(0, 0);
    quick_finish = 0;

    load_case("threshold");
    expect_case_records();
    run_label(CONTROL_START);
    finish_label(0, 0);

    load_case("ties");
    watchdog_cycles = cycle + longint'((64 * band_count + 8) * LINE_WORDS * 3 + 100000);
    expect_case_records();
    run_label(CONTROL_START);
    finish_label(0, 0);
  endtask

  // The first case of a run starts from power-on and the others follow it. With full_rate set
  // every period of a follower must last 512 cycles, and one that stalls is ended by a core reset
  // so that the next case still runs. Each task has one call, because Verilator inlines tasks.
  task automatic test_cases(input string names [$], input bit workload, input bit full_rate);
    for (int index = 0; index < names.size(); index++) begin
      settled_tile_row = settled_row_of(names[index]);
      settled_records = 0;
      if (index == 0) begin
        test_case_label(names[0], workload);
      end else begin
        load_case(names[index]);
        watchdog_cycles = cycle + longint'((64 * band_count + 8) * LINE_WORDS * 2 + 100000);
        expect_case_records();
        run_label(CONTROL_START);
        camera_full_rate_check = full_rate;
        full_rate_reported = 0;
        period_check = full_rate;
        stall_reset = full_rate;
        finish_label(0, 0);
        camera_full_rate_check = 0;
        period_check = 0;
        stall_reset = 0;
        if (label_stalled) begin
          label_stalled = 0;
          pulse_reset(CORE, 0);
          recover_from_reset(CORE, case_band_count_value);
        end
      end
      if (names[index] == "constant_offset") check_settled(4, -32'sd4, -32'sd2, 0);
      if (names[index] == "constant_offset_low") check_settled(4, 32'sd0, 32'sd4, 0);
      if (names[index] == "constant_offset_left") check_settled(4, -32'sd64, 32'sd0, 1);
      if (names[index] == "constant_offset_right_high") check_settled(4, 32'sd8, -32'sd3, 1);
      if (names[index] == "constant_offset_four_high") check_settled(4, 32'sd4, -32'sd4, 1);
      if (names[index] == "constant_offset_left_low") check_settled(4, -32'sd12, 32'sd3, 1);
      if (names[index] == "fit_left_four") check_settled(4, -32'sd16, 32'sd0, 1);
      if (names[index] == "fit_low_three") check_settled(4, 32'sd0, 32'sd3, 1);
      if (names[index] == "fit_right_low_four") check_settled(4, 32'sd4, 32'sd4, 1);
      if (names[index] == "fit_high_four_noise") check_settled(4, 32'sd0, -32'sd4, 1);
      if (names[index] == "fit_noise") check_settled(4, 32'sd0, 32'sd0, 1);
      if (names[index] == "fit_line_below") check_settled(4, 32'sd0, 32'sd1, 1);
      if (names[index] == "fit_line_below_noise") check_settled(4, -32'sd12, 32'sd1, 1);
      if (names[index] == "fit_three_below") check_settled(4, 32'sd0, 32'sd3, 1);
      if (settled_tile_row >= 0 && settled_records != 0) begin
        fail($sformatf("%0d tile records from tile row %0d on, where the print's values must hold",
                       settled_records, settled_tile_row));
      end
      settled_tile_row = -1;
    end
  endtask

  // First tile row from which a case must report no tile, or -1. Tile row 16 still sees band 3
  // through the blur, and band 3 need not sit at the print there.
  function automatic int settled_row_of(input string name);
    if (name == "constant_offset_left" || name == "constant_offset_right_high" ||
        name == "constant_offset_four_high" || name == "constant_offset_left_low" ||
        name == "fit_left_four" || name == "fit_low_three" || name == "fit_right_low_four" ||
        name == "fit_high_four_noise" || name == "fit_noise" || name == "fit_line_below" ||
        name == "fit_line_below_noise" || name == "fit_three_below") return 17;
    return -1;
  endfunction

  task automatic test_case_label(input string name, input bit workload);
    load_case(name);
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 2 + 200000);
    power_on(0);
    expect_case_records();
    poll_search = workload;
    camera_full_rate_check = workload;
    period_check = workload;
    run_label(CONTROL_START);
    finish_label(0, 0);
    period_check = 0;
    if (workload) begin
      poll_tracker_once();
      report_workload_figures();
    end
    poll_search = 0;
    camera_full_rate_check = 0;
  endtask

  // The offsets read in mid-band must hold the print's own from band first_band on, X within x_margin
  task automatic check_settled(input int first_band, input logic [31:0] x_offset, input logic [31:0] y_offset,
                               input int x_margin);
    int x_error;
    for (int band = first_band; band < band_count; band++) begin
      if (!offsets_seen[band]) continue;
      x_error = int'($signed(offset_values[band][0])) - int'($signed(x_offset));
      if (x_error > x_margin || x_error < -x_margin || offset_values[band][1] !== y_offset) begin
        fail($sformatf("band %0d is rendered at X_OFFSET %0d and Y_OFFSET %0d, the print sits at %0d and %0d",
                       band, $signed(offset_values[band][0]), $signed(offset_values[band][1]),
                       $signed(x_offset), $signed(y_offset)));
      end
    end
  endtask

  // RESET RUNS

  // After a ring reset a frame is received only if its first bit is sampled at ring edge 3
  // after the release or later, and the core must then follow what the ring reads back.
  task automatic recover_from_reset(input int kind, input logic [31:0] first_band_count);
    logic [31:0] unused;
    logic [31:0] value;
    logic [63:0] captured;
    realtime third_edge;
    realtime first_bit;
    bit received;
    string outcome;
    if (kind == CORE) begin
      ring_write(ADDRESS_BAND_COUNT, first_band_count);
    end else begin
      third_edge = ring_edge_after(release_time) + 80.0;
      ring_transfer({1'b1, ADDRESS_BAND_COUNT, first_band_count}, 41, 1'b0, unused, captured);
      first_bit = first_bit_edge;
      received = first_bit > third_edge - 1.0;
      outcome = received ? "was not received" : "was received before ring edge 3";
      config_shadow[ADDRESS_BAND_COUNT[3:0]] = received ? first_band_count : config_reset(int'(ADDRESS_BAND_COUNT));
      ring_read(ADDRESS_BAND_COUNT, value);
      if (value !== config_shadow[ADDRESS_BAND_COUNT[3:0]]) begin
        fail($sformatf("frame with its first bit %0.1f ns after the ring reset release %s", first_bit - release_time, outcome));
      end
    end
    read_config_back(1);
  endtask

  // RELEASE PROBES

  task automatic quiet_streams();
    display_enable = 0;
    display_junk = 0;
    camera_enable = 0;
    camera_junk = 0;
  endtask

  // The core reset is released so that clk edge 3 after the release falls 15% to 85% of a clk
  // period after a ring edge, and ring edges are counted from the next one. A core that left
  // reset one clk cycle early would then take the START of a frame that ends at ring edge 2.
  task automatic core_release_probe(input int commit_edge, input bit expect_taken);
    realtime anchor;
    realtime third;
    realtime release_at;
    realtime commit;
    longint unsigned deadline;
    bit taken;
    string outcome;
    quiet_streams();
    anchor = ring_edge_after($realtime + 2400.0);
    third = clk_edge_after(anchor);
    while (third - anchor < 0.15 * period_ns || third - anchor > 0.85 * period_ns) begin
      anchor += 40.0;
      third = clk_edge_after(anchor);
    end
    release_at = third - 2.5 * period_ns;
    commit = anchor + 40.0 * real'(commit_edge);

    fork
      begin
        #(commit - 1665.0 - $realtime);
        ring_write(ADDRESS_CONTROL, CONTROL_START);
      end
      begin
        #(release_at - 320.0 - $realtime);
        rst_n = 1'b0;
        defect_hold_pending = 0;
        #(2.0 * period_ns);
        ports_closed = 1;
        closed_reported = 0;
        defect_closed = 1;
        defect_closed_reported = 0;
        #(release_at - $realtime);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // The ring sends the whole configuration again before the command
    ports_closed = !expect_taken;
    taken = 0;
    deadline = cycle + 4000;
    while (cycle < deadline && !taken) begin
      @(negedge clk);
      taken = camera_ready;
    end
    outcome = taken ? "taken" : "lost";
    if (taken != expect_taken) begin
      fail($sformatf("START ending at ring edge %0d after clk edge 3 of the core reset release was %s", commit_edge, outcome));
    end
  endtask

  // Resets are asserted just after a falling ring_clk edge and released just after another,
  // so ring edge 1 comes half a ring_clk cycle after the release.
  task automatic ring_release_probe(input int kind, input int first_edge);
    logic [31:0] unused;
    logic [31:0] value;
    logic [63:0] captured;
    logic [31:0] probe_value;
    bit expect_received;
    string outcome;
    quiet_streams();
    probe_value = 32'(first_edge + 4);
    expect_received = first_edge >= 3;
    @(negedge ring_clk);
    #1;
    if ((kind & CORE) != 0) begin
      rst_n = 1'b0;
      defect_hold_pending = 0;
    end
    ring_rst_n = 1'b0;
    reset_shadow();
    #120;
    ports_closed = 1;
    closed_reported = 0;
    if ((kind & CORE) != 0) begin
      defect_closed = 1;
      defect_closed_reported = 0;
    end
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_time = $realtime;

    #(ring_edge_after(release_time) + 40.0 * real'(first_edge - 1) - 25.0 - $realtime);
    ring_transfer({1'b1, ADDRESS_BAND_COUNT, probe_value}, 41, expect_received, unused, captured);
    if (first_bit_edge != ring_edge_after(release_time) + 40.0 * real'(first_edge - 1)) begin
      fail("ring release probe lost its phase");
    end
    config_shadow[ADDRESS_BAND_COUNT[3:0]] = expect_received ? probe_value : config_reset(int'(ADDRESS_BAND_COUNT));
    ring_read(ADDRESS_BAND_COUNT, value);
    outcome = expect_received ? "not received" : "received";
    if (value !== config_shadow[ADDRESS_BAND_COUNT[3:0]]) begin
      fail($sformatf("frame starting at ring edge %0d after the ring reset release was %s", first_edge, outcome));
    end
  endtask

  // Every status register reads 0 after a core reset until the next start. After a ring reset
  // alone the core keeps its status, and the first frames must already read it.
  task automatic read_status_words(output logic [31:0] words [10]);
    for (int index = 0; index < 10; index++) ring_read(ADDRESS_STATUS + 8'(index), words[index]);
  endtask

  task automatic release_probes(input int kind);
    logic [31:0] previous [10];
    logic [31:0] current [10];
    read_status_words(previous);
    if (kind == CORE) begin
      core_release_probe(3, 1);
      core_release_probe(2, 0);
    end else begin
      ring_release_probe(kind, 2);
      ring_release_probe(kind, 3);
    end
    read_status_words(current);
    for (int index = 0; index < 10; index++) begin
      if (current[index] !== ((kind == RING) ? previous[index] : 32'h0)) begin
        fail($sformatf("status register %h reads %h after the release, expected %h", ADDRESS_STATUS + 8'(index),
                       current[index], (kind == RING) ? previous[index] : 32'h0));
      end
    end
    read_config_back(1);
  endtask

  // With flood set, every tile gives a record and the consumer stalls, so the FIFO and
  // both output entries are full when a core reset meets them.
  task automatic reset_in_label(input int kind, input int camera_word, input bit flood);
    longint unsigned deadline;
    write_case_config();
    if (flood) begin
      ring_write(ADDRESS_TILE_THRESHOLD, 32'd0);
      ready_policy = READY_STALL;
    end
    prepare_streams();
    start_label(CONTROL_START);
    deadline = cycle + longint'(camera_word) * 4 + 20000;
    while (camera_index < camera_word && cycle < deadline) @(negedge clk);
    if (camera_index < camera_word) fail($sformatf("label stalled before camera word %0d", camera_word));
    if (flood && !defect_valid) fail("no defect record waiting before the reset");
    wait_cycles($urandom % 8);
    pulse_reset(kind, 0);
    ready_policy = READY_ALWAYS;
    recover_from_reset(kind, (kind == CORE) ? case_band_count_value : 32'd3);
  endtask

  // An empty band may free its store side at once, so any BAND_COUNT above one
  // shows as at least two terminators taken.
  task automatic count_terminators();
    int band_count_core;
    longint unsigned deadline;
    display_terminator_count = 0;
    camera_enable = 0;
    camera_junk = 0;
    start_label(CONTROL_START);
    deadline = cycle + 800;
    while (cycle < deadline) @(negedge clk);
    display_enable = 0;
    band_count_core = (config_shadow[ADDRESS_BAND_COUNT[3:0]] == 0) ? 64 : int'(config_shadow[ADDRESS_BAND_COUNT[3:0]]);
    if ((band_count_core == 1) ? (display_terminator_count != 1)
        : (display_terminator_count < 2 || display_terminator_count > band_count_core)) begin
      fail($sformatf("%0d band terminators taken after the start with BAND_COUNT %0d",
                     display_terminator_count, band_count_core));
    end
  endtask

  task automatic transfer_sweep(input int kind, input int offset);
    display_enable = 0;
    display_junk = 0;
    camera_enable = 0;
    camera_junk = 0;
    if (kind == CORE) ring_write(ADDRESS_BAND_COUNT, 32'd2);
    else ring_write(ADDRESS_BAND_COUNT, 32'd1);
    repeat (24) @(negedge ring_clk);

    fork
      begin
        if (kind == CORE) ring_write(ADDRESS_BAND_COUNT, 32'd1);
        else ring_write(ADDRESS_PIXEL_THRESHOLD, 32'd99);
      end
      begin
        @(ring_frame_fall);
        repeat (offset) @(negedge ring_clk);
        wait_cycles($urandom % 4);
        pulse_reset(kind, 1);
      end
    join
    recover_from_reset(kind, (kind == CORE) ? 32'd1 : 32'd3);
    count_terminators();
  endtask

  task automatic test_reset(input int kind);
    load_case("small");
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 5 + 200000);
    power_on(1);
    expect_case_records();

    // Clean label first
    run_label(CONTROL_START);
    finish_label(0, 0);

    // First cycles after the release
    release_probes(kind);

    // Mid-line, mid-band and mid-search
    reset_in_label(kind, 5 * LINE_WORDS + int'($urandom % LINE_WORDS), 0);
    reset_in_label(kind, (29 + int'($urandom % 6)) * LINE_WORDS + int'($urandom % LINE_WORDS), 0);
    reset_in_label(kind, (48 + int'($urandom % 5)) * LINE_WORDS + int'($urandom % LINE_WORDS), (kind & CORE) != 0);

    // Across a configuration transfer
    for (int offset = 0; offset < 8; offset++) transfer_sweep(kind, offset);

    // Final reset at a random time, then a clean label
    wait_cycles(100 + $urandom % 2000);
    pulse_reset(kind, 0);
    recover_from_reset(kind, (kind == CORE) ? case_band_count_value : 32'd3);
    run_label(CONTROL_START);
    finish_label(0, 0);

    // Two more labels, the second started as soon as the first ends
    quick_finish = 1;
    run_label(CONTROL_START);
    finish_label(0, 0);
    quick_finish = 0;
    run_label(CONTROL_START);
    finish_label(0, 0);
  endtask

  // RING RUN

  task automatic expect_status(input logic [31:0] status, input int field, input bit value, input string where);
    if (status[field] !== value) begin
      fail($sformatf("STATUS %h %s: bit %0d is %b, expected %b", status, where, field, status[field], value));
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] unused;
    logic [63:0] captured;
    logic [31:0] patterns [4];
    logic [7:0] unmapped [9];
    longint unsigned deadline;

    load_case("small");
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 2 + 200000);
    power_on(0);
    ring_calibrate(1);

    // Reset values
    read_config_back(1);
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h after reset, expected 0", value));

    // Every configuration register
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[p]) begin
      for (int address = 1; address < 12; address++) ring_write(address[7:0], patterns[p] ^ (32'h0101_0101 * address));
      read_config_back(1);
    end
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    read_config_back(1);

    // Unmapped addresses
    unmapped = '{8'h0C, 8'h0F, 8'h1A, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hAA, 8'hFF};
    foreach (unmapped[u]) ring_write(unmapped[u], 32'hFFFF_FFFF);
    foreach (unmapped[u]) begin
      ring_read(unmapped[u], value);
      if (value !== 32'h0) fail($sformatf("unmapped address %h reads %h", unmapped[u], value));
    end
    read_config_back(1);

    // Frames of the wrong length
    ring_transfer({1'b1, ADDRESS_BAND_COUNT, 32'h0000_0011}, 40, 1'b1, unused, captured);
    ring_transfer({1'b1, ADDRESS_BAND_COUNT, 32'h0000_0022}, 42, 1'b1, unused, captured);
    ring_transfer({1'b1, ADDRESS_BAND_COUNT, 32'h0000_0033}, 1, 1'b1, unused, captured);
    ring_transfer({1'b1, ADDRESS_TILE_THRESHOLD, 32'h0000_0044}, 20, 1'b1, unused, captured);
    read_config_back(1);

    // Start and self-test requests during a label
    reset_shadow();
    for (int address = 1; address < 12; address++) ring_write(address[7:0], config_reset(address));
    expect_case_records();
    run_label(CONTROL_START);
    deadline = cycle + 100000;
    while (camera_index < 20 * LINE_WORDS && cycle < deadline) @(negedge clk);
    read_status(value);
    expect_status(value, STATUS_BUSY, 1, "during the label");
    expect_status(value, STATUS_START_IGNORED, 0, "after an accepted start");
    ring_write(ADDRESS_CONTROL, CONTROL_START);
    repeat (4) read_status(value);
    expect_status(value, STATUS_START_IGNORED, 1, "after a start during the label");
    ring_write(ADDRESS_CONTROL, CONTROL_MBIST);
    for (int i = 0; i < 6; i++) begin
      read_status(value);
      expect_status(value, STATUS_MBIST_BUSY, 0, "after a self-test start during the label");
      expect_status(value, STATUS_BUSY, 1, "after a self-test start during the label");
    end
    finish_label(0, 0);
    read_status(value);
    expect_status(value, STATUS_START_IGNORED, 1, "after the label");

    // Start and self-test in one write
    run_label(CONTROL_START | CONTROL_MBIST);
    for (int i = 0; i < 4; i++) begin
      read_status(value);
      expect_status(value, STATUS_MBIST_BUSY, 0, "after a start with a self-test request");
    end
    expect_status(value, STATUS_BUSY, 1, "after a start with a self-test request");
    finish_label(0, 0);

    test_band_count_label();
  endtask

  // A label of 32 empty bands on a blank camera takes exactly 32 terminators. Then
  // BAND_COUNT 0 must take more than one band at once.
  task automatic test_band_count_label();
    longint unsigned deadline;
    ring_write(ADDRESS_BAND_COUNT, 32'd32);
    read_config_back(0);
    expected_count = 0;
    subsequence_mode = 0;
    prepare_streams();
    display_terminators = 1;
    display_terminator_count = 0;
    camera_blank = 1;
    camera_count = 32 * 64 * LINE_WORDS;
    watchdog_cycles = cycle + longint'(camera_count) * 2 + 200000;
    start_label(CONTROL_START);
    deadline = cycle + longint'(camera_count) * 2;
    while (camera_index < camera_count && cycle < deadline) @(negedge clk);
    if (camera_index < camera_count) begin
      fail($sformatf("label of 32 bands stalled at camera word %0d with %0d terminators taken",
                     camera_index, display_terminator_count));
    end
    wait_idle(100000);
    wait_cycles(2000);
    if (display_terminator_count != 32) begin
      fail($sformatf("%0d terminators taken in a label of 32 bands", display_terminator_count));
    end

    ring_write(ADDRESS_BAND_COUNT, 32'd0);
    read_config_back(0);
    camera_enable = 0;
    camera_junk = 0;
    display_terminator_count = 0;
    start_label(CONTROL_START);
    wait_cycles(800);
    if (display_terminator_count < 2) begin
      fail($sformatf("%0d terminators taken at the start with BAND_COUNT 0", display_terminator_count));
    end
    display_enable = 0;
    camera_blank = 0;
  endtask

  // SELF-TEST RUN

  task automatic test_mbist();
    logic [31:0] value;
    longint unsigned deadline;
    bit seen_busy;

    load_case("small");
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 4 + 400000);
    power_on(0);

    // Ports stay closed while the test runs
    prepare_streams();
    ring_write(ADDRESS_CONTROL, CONTROL_MBIST);
    read_status(value);
    seen_busy = value[STATUS_MBIST_BUSY];
    ring_write(ADDRESS_CONTROL, CONTROL_START);
    deadline = cycle + 80000;
    do begin
      read_status(value);
      if (value[STATUS_MBIST_BUSY]) seen_busy = 1;
    end while (!value[STATUS_MBIST_DONE] && cycle < deadline);
    if (!seen_busy) fail("STATUS.MBIST_BUSY never seen during the self-test");
    expect_status(value, STATUS_MBIST_DONE, 1, "after the self-test");
    expect_status(value, STATUS_MBIST_PASS, 1, "after the self-test");
    expect_status(value, STATUS_MBIST_BUSY, 0, "after the self-test");
    expect_status(value, STATUS_BUSY, 0, "after the self-test");
    expect_status(value, STATUS_START_IGNORED, 1, "after a start during the self-test");
    ring_read(ADDRESS_MBIST_FAIL, value);
    if (value !== 32'h0) fail($sformatf("MBIST_FAIL reads %h", value));
    wait_cycles(500);

    // A label afterwards
    expect_case_records();
    run_label(CONTROL_START);
    read_status(value);
    expect_status(value, STATUS_BUSY, 1, "during the label after the self-test");
    expect_status(value, STATUS_START_IGNORED, 0, "after an accepted start");
    finish_label(0, 0);

    queued_self_test();
  endtask

  // A self-test request must be refused while records wait in the defect FIFO, and the queue
  // must then be delivered whole. Every tile gives a record with a count of 0, and the consumer
  // stalls until the request has been made.
  task automatic queued_self_test();
    logic [31:0] value;
    logic [31:0] overflow;
    longint unsigned deadline;
    bit seen_busy;
    int record_index;
    int last_count;

    record_index = 0;
    for (int row = 0; row < 4 * band_count; row++) begin
      for (int column = 0; column < 128; column++) begin
        expected_records[record_index] = {8'h0, 8'(row), 7'(column), 9'h0};
        record_index++;
      end
    end
    expected_count = record_index;
    subsequence_mode = 0;
    ready_policy = READY_STALL;
    write_case_config();
    ring_write(ADDRESS_PIXEL_THRESHOLD, 32'd255);
    ring_write(ADDRESS_TILE_THRESHOLD, 32'd0);
    prepare_streams();
    start_label(CONTROL_START);
    deadline = cycle + longint'(camera_count) * 2;
    while (camera_index < camera_count && cycle < deadline) @(negedge clk);
    if (camera_index < camera_count) fail("label stalled before the self-test request");
    wait_idle(100000);

    // Request while the last band's search still runs
    ring_write(ADDRESS_CONTROL, CONTROL_MBIST);
    seen_busy = 0;
    deadline = cycle + 24000;
    do begin
      read_status(value);
      if (value[STATUS_MBIST_BUSY]) seen_busy = 1;
    end while (cycle < deadline);
    if (seen_busy) fail("the self-test ran while records waited in the defect FIFO");
    expect_status(value, STATUS_START_IGNORED, 1, "after a self-test request with records queued");

    // Drain
    ready_policy = READY_ALWAYS;
    do begin
      last_count = received_count;
      wait_cycles(2000);
    end while (received_count != last_count);
    ring_read(ADDRESS_FIFO_OVERFLOW, overflow);
    $display("mbist: %0d of %0d records delivered after the request, FIFO_OVERFLOW %0d", received_count, expected_count, overflow);
    if (received_count < 258) begin
      fail($sformatf("%0d records delivered after the stall, the FIFO and the output buffer hold 258", received_count));
    end
    if (overflow !== 32'(expected_count - received_count)) begin
      fail($sformatf("FIFO_OVERFLOW reads %0d, %0d records were not delivered", overflow, expected_count - received_count));
    end
    report_misses();
    expected_count = received_count;

    // With the queue empty the self-test runs
    ring_write(ADDRESS_CONTROL, CONTROL_MBIST);
    seen_busy = 0;
    deadline = cycle + 80000;
    do begin
      read_status(value);
      if (value[STATUS_MBIST_BUSY]) seen_busy = 1;
    end while (!(seen_busy && !value[STATUS_MBIST_BUSY]) && cycle < deadline);
    if (!seen_busy) fail("the self-test did not run once the defect FIFO was empty");
    expect_status(value, STATUS_MBIST_DONE, 1, "after the self-test with the queue empty");
    expect_status(value, STATUS_MBIST_PASS, 1, "after the self-test with the queue empty");
    ring_read(ADDRESS_MBIST_FAIL, value);
    if (value !== 32'h0) fail($sformatf("MBIST_FAIL reads %h", value));
    wait_cycles(500);
    report_misses();
  endtask

  // BACK-PRESSURE RUN

  task automatic test_backpressure();
    logic [31:0] overrun;
    longint unsigned deadline;
    int before_stall;
    int record_index;

    load_case("small");
    watchdog_cycles = longint'((64 * band_count + 8) * LINE_WORDS * 2 + 200000);
    power_on(0);

    // Case records through a consumer that drops ready
    expect_case_records();
    ready_policy = READY_MIXED;
    run_label(CONTROL_START);
    finish_label(0, 0);

    // With PIXEL_THRESHOLD 255 nothing is flagged and TILE_THRESHOLD 0 reports every
    // tile, so the label yields one record per tile with a count of zero.
    overrun = 32'h0;
    for (int i = 0; i < status_count; i++) if (case_status[i][39:32] == ADDRESS_OVERRUN) overrun = case_status[i][31:0];
    if (overrun[31]) fail("the small case has an invalid band, so its tile records are not known");
    record_index = 0;
    for (int row = 0; row < 4 * band_count; row++) begin
      for (int column = 0; column < 128; column++) begin
        expected_records[record_index] = {8'h0, 8'(row), 7'(column), 9'h0};
        record_index++;
      end
    end
    expected_count = record_index;
    subsequence_mode = 1;
    ready_policy = READY_ALTERNATE;
    write_case_config();
    ring_write(ADDRESS_PIXEL_THRESHOLD, 32'd255);
    ring_write(ADDRESS_TILE_THRESHOLD, 32'd0);
    prepare_streams();
    start_label(CONTROL_START);

    // Stall after the first tile row
    deadline = cycle + longint'(40 * LINE_WORDS);
    while (received_count < 128 && cycle < deadline) @(negedge clk);
    before_stall = received_count;
    if (before_stall < 128) fail($sformatf("only %0d records of tile row 0 received", before_stall));
    if (expected_pointer != before_stall) fail("a record was lost before the FIFO filled");
    ready_policy = READY_STALL;
    while (camera_index < camera_count && cycle < deadline + longint'(camera_count) * 2) @(negedge clk);
    wait_cycles(4 * LINE_WORDS);
    ready_policy = READY_RANDOM;
    wait_cycles(2000);
    deadline = cycle + 20000;
    while (defect_valid && cycle < deadline) wait_cycles(100);
    wait_cycles(100);
    if (received_count - before_stall < 256) begin
      fail($sformatf("%0d records kept through the stall, the FIFO holds 256", received_count - before_stall));
    end
    $display("backpressure: %0d of %0d records delivered", received_count, expected_count);
    finish_label(1, 32'(expected_count - received_count));
  endtask

  // MAIN

  int seed;
  string names [$];
  bit workload_run;
  bit full_rate_run;

  initial begin
    error_count = 0;
    display_valid = 1'b0;
    camera_valid = 1'b0;
    display_data = '0;
    camera_data = '0;
    ports_closed = 0;
    defect_closed = 0;
    poll_search = 0;
    band_checks = 0;
    quick_finish = 0;
    camera_blank = 0;
    subsequence_mode = 0;
    expected_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= plusarg");
      finish_run();
    end

    workload_run = 0;
    full_rate_run = 0;
    names.delete();
    case (test_name)
      "workload": begin
        names = '{"workload", "turnover", "turnover_step", "step_skip_3", "step_skip_72", "step_skip_120",
                  "step_skip_480", "step_skip_boundary", "step_straddle", "step_straddle_first",
                  "step_straddle_last", "step_straddle_spread", "step_straddle_one", "step_straddle_carry",
                  "step_walk_stop"};
        workload_run = 1;
        full_rate_run = 1;
      end
      "drift": begin
        names = '{"drift", "fit_end", "constant_offset", "constant_offset_low", "constant_offset_left",
                  "constant_offset_right_high", "constant_offset_four_high", "constant_offset_left_low",
                  "constant_scale", "fit_left_four", "fit_low_three", "fit_right_low_four",
                  "fit_high_four_noise", "fit_noise"};
      end
      "overrun": begin
        names = '{"overrun", "overrun_tail", "overrun_lines", "overrun_shallow", "table_drop", "overrun_early_load",
                  "fit_line_below", "fit_line_below_noise", "fit_three_below"};
        full_rate_run = 1;
      end
      "slopes":     names = '{"slopes", "late_stray", "far_stray"};
      "dense_bank": names = '{"dense_bank", "carry_tail"};
      default: ;
    endcase

    case (test_name)
      "workload", "drift", "overrun", "slopes", "dense_bank": test_cases(names, workload_run, full_rate_run);
      "validity":     test_validity();
      "reset_core":   test_reset(CORE);
      "reset_ring":   test_reset(RING);
      "reset_both":   test_reset(BOTH);
      "ring":         test_ring();
      "mbist":        test_mbist();
      "backpressure": test_backpressure();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
