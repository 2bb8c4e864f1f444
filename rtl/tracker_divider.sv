// Sequential divider for the fit: floor((2a + b) / 2b), one quotient bit a cycle.
module tracker_divider (
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               start,
  input  logic signed [31:0] numerator,
  input  logic [19:0]        denominator,
  output logic               busy,
  output logic signed [31:0] quotient
);

  logic               hold;
  logic               prepare;
  logic [5:0]         step;
  logic               finish;
  logic               result;
  logic signed [31:0] numerator_held;
  logic [19:0]        denominator_held;
  logic               negative;
  logic [32:0]        dividend;
  logic [31:0]        partial;
  logic [20:0]        divisor;
  logic [21:0]        remainder;
  logic [21:0]        trial;

  // CONTROL

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      hold <= 1'b0;
      prepare <= 1'b0;
      step <= 6'd0;
      finish <= 1'b0;
      result <= 1'b0;
    end else begin
      hold <= start;
      prepare <= hold;
      finish <= 1'b0;
      result <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= 6'd0;
      end else if (busy & ~hold & ~prepare & ~finish & ~result) begin
        step <= step + 6'd1;
        if (step == 6'd32) begin
          finish <= 1'b1;
        end
      end else if (result) begin
        busy <= 1'b0;
      end
    end
  end

  // SET UP

  // The rounding add and the magnitude take a register stage each
  logic signed [33:0] rounded;

  always_ff @(posedge clk) begin
    if (start) begin
      numerator_held <= numerator;
      denominator_held <= denominator;
    end
    if (hold) begin
      rounded <= 34'(numerator_held) * 34'sd2 + 34'(signed'({1'b0, denominator_held}));
    end
  end

  // RESTORING STEPS

  assign trial = {remainder[20:0], dividend[32]} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (prepare) begin
      negative <= rounded[33];
      dividend <= rounded[33] ? 33'(-rounded) : 33'(rounded);
      divisor <= {denominator_held, 1'b0};
      remainder <= 22'd0;
      partial <= 32'd0;
    end else if (busy & ~hold & ~finish & ~result) begin
      dividend <= {dividend[31:0], 1'b0};
      if (trial[21]) begin
        remainder <= {remainder[20:0], dividend[32]};
        partial <= {partial[30:0], 1'b0};
      end else begin
        remainder <= trial;
        partial <= {partial[30:0], 1'b1};
      end
    end
  end

  // FLOOR OF A NEGATIVE RATIO

  always_ff @(posedge clk) begin
    if (finish) begin
      quotient <= negative ? -(partial + 32'(remainder != 22'd0)) : partial;
    end
  end

endmodule
