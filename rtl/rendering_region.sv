// Renders each period's artwork line from the display list into the coverage stream.
module rendering_region (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        display_valid,
  output logic        display_ready,
  input  logic [63:0] display_data,
  input  logic        start_request,
  input  logic        mbist_request,
  input  logic        mbist_busy,
  input  logic        records_queued,
  input  logic        ring_in_reset,
  input  logic [6:0]  config_band_count,
  input  logic [13:0] config_initial_x_offset,
  input  logic [16:0] config_initial_scale,
  input  logic [12:0] camera_lines_received,
  input  logic [13:0] next_x_offset,
  input  logic [16:0] next_scale,
  input  logic [2:0]  next_y_step,
  output logic        mbist_start,
  output logic        label_start,
  output logic        label_active,
  output logic        period_start,
  output logic [13:0] period_index,
  output logic        previous_period_invalid,
  output logic        coverage_valid,
  output logic        coverage_first,
  output logic [63:0] coverage_data,
  output logic        status_start_ignored,
  output logic [13:0] status_x_offset,
  output logic [7:0]  status_y_offset,
  output logic [16:0] status_scale,
  output logic [15:0] status_overrun_count,
  output logic [15:0] status_line_cycles,
  input  logic [7:0]  bist_select,
  input  logic [7:0]  bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic [7:0]  bist_mismatch
);

  // LINE SEQUENCER

  logic walks_done;
  logic accumulation_ready;

  line_sequencer u_line_sequencer (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .start_request         (start_request),
    .mbist_request         (mbist_request),
    .mbist_busy            (mbist_busy),
    .records_queued        (records_queued),
    .ring_in_reset         (ring_in_reset),
    .config_band_count     (config_band_count),
    .camera_lines_received (camera_lines_received),
    .walks_done            (walks_done),
    .accumulation_ready    (accumulation_ready),
    .mbist_start           (mbist_start),
    .label_start           (label_start),
    .label_active          (label_active),
    .period_start          (period_start),
    .period_index          (period_index),
    .status_start_ignored  (status_start_ignored),
    .status_line_cycles    (status_line_cycles)
  );

  // DISPLAY PORT AND EDGE STORE

  logic        store_write;
  logic        store_write_side;
  logic [8:0]  store_write_address;
  logic [63:0] store_write_data;
  logic        store_read;
  logic        store_read_side;
  logic [8:0]  store_read_address;
  logic [63:0] store_read_first;
  logic [63:0] store_read_second;
  logic        store_claim_next;
  logic        store_move;
  logic        store_move_side;
  logic [8:0]  store_move_address;
  logic [63:0] store_move_data;
  logic [1:0]  side_loaded;
  logic [9:0]  side_count0;
  logic [9:0]  side_count1;
  logic [11:0] side_drop_end0;
  logic [11:0] side_drop_end1;
  logic [1:0]  side_release;
  logic        edge_overrun;

  display_port u_display_port (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .display_valid     (display_valid),
    .display_ready     (display_ready),
    .display_data      (display_data),
    .label_start       (label_start),
    .label_active      (label_active),
    .config_band_count (config_band_count),
    .store_write       (store_write),
    .store_side        (store_write_side),
    .store_address     (store_write_address),
    .store_data        (store_write_data),
    .side_loaded       (side_loaded),
    .side_count0       (side_count0),
    .side_count1       (side_count1),
    .side_drop_end0    (side_drop_end0),
    .side_drop_end1    (side_drop_end1),
    .side_release      (side_release),
    .store_claim_next  (store_claim_next),
    .edge_overrun      (edge_overrun)
  );

  edge_store u_edge_store (
    .clk               (clk),
    .scan_en           (scan_en),
    .write             (store_write),
    .write_side        (store_write_side),
    .write_address     (store_write_address),
    .write_data        (store_write_data),
    .move              (store_move),
    .move_side         (store_move_side),
    .move_address      (store_move_address),
    .move_data         (store_move_data),
    .read              (store_read),
    .read_side         (store_read_side),
    .read_address      (store_read_address),
    .read_first        (store_read_first),
    .read_second       (store_read_second),
    .bist_select       (bist_select[1:0]),
    .bist_access       (bist_access[1:0]),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_compare      (bist_compare),
    .bist_expect_value (bist_expect_value),
    .bist_mismatch     (bist_mismatch[1:0])
  );

  // EDGE STEPPER

  logic        window_active;
  logic [9:0]  window_cycle;
  logic        slot_issue;
  logic        schedule_start;
  logic        schedule_end;
  logic        deposit_request;
  logic [1:0]  deposit_enable;
  logic [7:0]  deposit_address_even;
  logic [7:0]  deposit_address_odd;
  logic [71:0] deposit_amount;
  logic        deposit_negative;

  edge_stepper u_edge_stepper (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .scan_en                 (scan_en),
    .label_start             (label_start),
    .label_active            (label_active),
    .period_start            (period_start),
    .period_index            (period_index),
    .config_band_count       (config_band_count),
    .config_initial_x_offset (config_initial_x_offset),
    .config_initial_scale    (config_initial_scale),
    .next_x_offset           (next_x_offset),
    .next_scale              (next_scale),
    .next_y_step             (next_y_step),
    .store_read              (store_read),
    .store_read_side         (store_read_side),
    .store_read_address      (store_read_address),
    .store_read_first        (store_read_first),
    .store_read_second       (store_read_second),
    .store_claim_next        (store_claim_next),
    .store_move              (store_move),
    .store_move_side         (store_move_side),
    .store_move_address      (store_move_address),
    .store_move_data         (store_move_data),
    .side_loaded             (side_loaded),
    .side_count0             (side_count0),
    .side_count1             (side_count1),
    .side_drop_end0          (side_drop_end0),
    .side_drop_end1          (side_drop_end1),
    .side_release            (side_release),
    .edge_overrun            (edge_overrun),
    .slot_issue              (slot_issue),
    .schedule_start          (schedule_start),
    .schedule_end            (schedule_end),
    .deposit_request         (deposit_request),
    .deposit_enable          (deposit_enable),
    .deposit_address_even    (deposit_address_even),
    .deposit_address_odd     (deposit_address_odd),
    .deposit_amount          (deposit_amount),
    .deposit_negative        (deposit_negative),
    .walks_done              (walks_done),
    .previous_period_invalid (previous_period_invalid),
    .status_x_offset         (status_x_offset),
    .status_y_offset         (status_y_offset),
    .status_scale            (status_scale),
    .status_overrun_count    (status_overrun_count),
    .bist_select             (bist_select[3:2]),
    .bist_access             (bist_access[3:2]),
    .bist_write              (bist_write),
    .bist_address            (bist_address[7:0]),
    .bist_write_value        (bist_write_value),
    .bist_compare            (bist_compare),
    .bist_expect_value       (bist_expect_value),
    .bist_mismatch           (bist_mismatch[3:2])
  );

  // ACCUMULATION AND SWEEP

  logic         sweep_read;
  logic         sweep_clear;
  logic [7:0]   sweep_address;
  logic [127:0] sweep_data;
  logic [1:0]   handover_valid;
  logic [7:0]   handover_address_even;
  logic [7:0]   handover_address_odd;
  logic [127:0] handover_data;

  accumulation_buffer u_accumulation_buffer (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .label_active          (label_active),
    .mbist_busy            (mbist_busy),
    .period_start          (period_start),
    .window_active         (window_active),
    .window_cycle          (window_cycle),
    .slot_issue            (slot_issue),
    .schedule_start        (schedule_start),
    .schedule_end          (schedule_end),
    .ready                 (accumulation_ready),
    .deposit_request       (deposit_request),
    .deposit_enable        (deposit_enable),
    .deposit_address_even  (deposit_address_even),
    .deposit_address_odd   (deposit_address_odd),
    .deposit_amount        (deposit_amount),
    .deposit_negative      (deposit_negative),
    .sweep_read            (sweep_read),
    .sweep_clear           (sweep_clear),
    .sweep_address         (sweep_address),
    .sweep_data            (sweep_data),
    .handover_valid        (handover_valid),
    .handover_address_even (handover_address_even),
    .handover_address_odd  (handover_address_odd),
    .handover_data         (handover_data),
    .bist_select           (bist_select[7:4]),
    .bist_access           (bist_access[7:4]),
    .bist_write            (bist_write),
    .bist_address          (bist_address[7:0]),
    .bist_write_value      (bist_write_value),
    .bist_compare          (bist_compare),
    .bist_expect_value     (bist_expect_value),
    .bist_mismatch         (bist_mismatch[7:4])
  );

  coverage_sweep u_coverage_sweep (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .window_active         (window_active),
    .window_cycle          (window_cycle),
    .sweep_read            (sweep_read),
    .sweep_clear           (sweep_clear),
    .sweep_address         (sweep_address),
    .sweep_data            (sweep_data),
    .handover_valid        (handover_valid),
    .handover_address_even (handover_address_even),
    .handover_address_odd  (handover_address_odd),
    .handover_data         (handover_data),
    .coverage_valid        (coverage_valid),
    .coverage_first        (coverage_first),
    .coverage_data         (coverage_data)
  );

endmodule
