// March C- self-test of every SRAM through its BIST port, one macro group at a time.
module mbist_controller
  import image_verifier_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              mbist_start,
  output logic [MACROS-1:0] bist_select,
  output logic [MACROS-1:0] bist_access,
  output logic              bist_write,
  output logic [8:0]        bist_address,
  output logic              bist_write_value,
  output logic              bist_compare,
  output logic              bist_expect_value,
  input  logic [MACROS-1:0] bist_mismatch,
  output logic              mbist_busy,
  output logic              mbist_done,
  output logic              mbist_pass,
  output logic [MACROS-1:0] mbist_fail
);

  // MACRO GROUPS

  function automatic logic [MACROS-1:0] macro_span(input int first, input int count);
    macro_span = '0;
    for (int macro = first; macro < first + count; macro++) begin
      macro_span[macro] = 1'b1;
    end
  endfunction

  localparam logic [MACROS-1:0] GROUP_TRACKER =
    macro_span(MACRO_ALIGNMENT, 2) | macro_span(MACRO_REFERENCE, 4) | macro_span(MACRO_SCAN, 2);
  localparam logic [MACROS-1:0] GROUP_RENDERING =
    macro_span(MACRO_EDGE_STORE, 2) | macro_span(MACRO_TABLE, 2) | macro_span(MACRO_ACCUMULATION, 4);
  localparam logic [MACROS-1:0] GROUP_IMAGE =
    macro_span(MACRO_BLUR, 5) | macro_span(MACRO_FIFO, 1);
  localparam logic [MACROS-1:0] SHALLOW_MACROS =
    macro_span(MACRO_TABLE, 2) | macro_span(MACRO_ACCUMULATION, 4) | macro_span(MACRO_FIFO, 1);
  localparam logic [1:0] LAST_GROUP = 2'd2;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_INDEX = 9'd511;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SELECT_LOW,
    STATE_SELECT_HIGH,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic [1:0] gap;                // idle cycles around a select change
  logic [1:0] group;
  logic [2:0] element;
  logic [8:0] index;
  logic       second_operation;
  logic       start;

  function automatic logic [MACROS-1:0] group_mask(input logic [1:0] number);
    case (number)
      2'd0: group_mask = GROUP_TRACKER;
      2'd1: group_mask = GROUP_RENDERING;
      2'd2: group_mask = GROUP_IMAGE;
      default: group_mask = '0;
    endcase
  endfunction

  // Macros taking part at an address, since a 256-word macro sits out the upper half of every element
  function automatic logic [MACROS-1:0] active_mask(input logic [1:0] number, input logic upper);
    active_mask = group_mask(number) & ~(SHALLOW_MACROS & {MACROS{upper}});
  endfunction

  assign start = state == STATE_IDLE && mbist_start;

  // MARCH ELEMENTS

  // Elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) are numbered 0 to 5.
  // Reads expect ~element[0] and writes store element[0].
  logic       two_operations;
  logic       march_read;
  logic [8:0] march_address;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign march_read = element != 3'd0 && !second_operation;
  assign march_address = (element == 3'd3 || element == 3'd4) ? ~index : index;

  // SEQUENCE

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= STATE_IDLE;
      gap <= 2'd0;
      group <= 2'd0;
      element <= 3'd0;
      index <= 9'd0;
      second_operation <= 1'b0;
    end else begin
      gap <= gap + 2'd1;
      case (state)
        STATE_IDLE: begin
          // Four idle cycles ahead of the first select give the regions time to stop
          if (start) begin
            state <= STATE_SELECT_LOW;
            gap <= 2'd0;
            group <= 2'd0;
          end
        end

        STATE_SELECT_LOW: begin
          if (gap == 2'd3) begin
            state <= group > LAST_GROUP ? STATE_FINISH : STATE_SELECT_HIGH;
            gap <= 2'd2;
          end
        end

        STATE_SELECT_HIGH: begin
          if (gap == 2'd3) begin
            state <= STATE_MARCH;
            element <= 3'd0;
            index <= 9'd0;
            second_operation <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            index <= index + 9'd1;
            if (index == LAST_INDEX) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                state <= STATE_DRAIN;
                gap <= 2'd2;
              end
            end
          end
        end

        STATE_DRAIN: begin
          if (gap == 2'd3) begin
            state <= STATE_SELECT_LOW;
            gap <= 2'd2;
            group <= group + 2'd1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BUS

  logic       issued_read;
  logic       issued_expect;
  logic [1:0] issued_group;
  logic       issued_upper;
  logic       pending_read;
  logic       pending_expect;
  logic [1:0] pending_group;
  logic       pending_upper;
  logic [1:0] compare_group;
  logic       compare_upper;
  logic       checked_read;
  logic [1:0] checked_group;
  logic       checked_upper;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_select <= '0;
      bist_access <= '0;
      bist_write <= 1'b0;
      issued_read <= 1'b0;
    end else begin
      bist_select <= (state == STATE_SELECT_HIGH || state == STATE_MARCH || state == STATE_DRAIN) ? group_mask(group) : '0;
      bist_access <= state == STATE_MARCH ? active_mask(group, march_address[8]) : '0;
      bist_write <= state == STATE_MARCH && !march_read;
      issued_read <= state == STATE_MARCH && march_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= march_address;
    bist_write_value <= element[0];
    issued_expect <= ~element[0];
    issued_group <= group;
    issued_upper <= march_address[8];
  end

  // COMPARE PIPELINE

  // The wrapper compares its registered read data two cycles after the read and flags a
  // mismatch one cycle later, so each read's group travels along to mask that flag.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending_read <= 1'b0;
      bist_compare <= 1'b0;
      checked_read <= 1'b0;
    end else begin
      pending_read <= issued_read;
      bist_compare <= pending_read;
      checked_read <= bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    pending_expect <= issued_expect;
    pending_group <= issued_group;
    pending_upper <= issued_upper;
    bist_expect_value <= pending_expect;
    compare_group <= pending_group;
    compare_upper <= pending_upper;
    checked_group <= compare_group;
    checked_upper <= compare_upper;
  end

  // RESULTS

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_fail <= '0;
    end else if (start) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if (checked_read) begin
        mbist_fail <= mbist_fail | (bist_mismatch & active_mask(checked_group, checked_upper));
      end
      if (state == STATE_FINISH) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
        mbist_pass <= ~|mbist_fail;
      end
    end
  end

endmodule
