// Turns every compared line into the quarter terms of eight-pixel reference and scan words, which the row writers add up four lines to a row.
module tracker_decimator (
  input  logic        clk,
  input  logic        compare_valid,
  input  logic [12:0] compare_line,
  input  logic [8:0]  compare_word,
  input  logic [31:0] compare_reference,
  input  logic [31:0] compare_camera,
  output logic        word_valid,
  output logic [9:0]  word_row,
  output logic [5:0]  word_index,
  output logic [1:0]  word_phase,
  output logic [55:0] word_reference,
  output logic [55:0] word_scan
);

  // Line 4m + t adds (mean + t) >> 2, so four lines of one mean add up to that mean, and a row never exceeds 255
  function automatic logic [6:0] term(input logic [31:0] pixels, input logic [1:0] phase);
    logic [9:0] total;
    logic [8:0] mean;
    total = 10'(pixels[7:0]) + 10'(pixels[15:8]) + 10'(pixels[23:16]) + 10'(pixels[31:24]) + 10'd2;
    mean = {1'b0, total[9:2]} + {7'd0, phase};
    return mean[8:2];
  endfunction

  logic [6:0]  reference_term;
  logic [6:0]  scan_term;
  logic [48:0] reference_pack;
  logic [48:0] scan_pack;

  assign reference_term = term(compare_reference, compare_line[1:0]);
  assign scan_term = term(compare_camera, compare_line[1:0]);

  // PACKING

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      reference_pack <= {reference_term, reference_pack[48:7]};
      scan_pack <= {scan_term, scan_pack[48:7]};
    end
  end

  // The eighth pixel completes the word, which goes straight to the row writers' queues
  assign word_valid = compare_valid & (compare_word[2:0] == 3'd7);
  assign word_row = compare_line[11:2];
  assign word_index = compare_word[8:3];
  assign word_phase = compare_line[1:0];
  assign word_reference = {reference_term, reference_pack};
  assign word_scan = {scan_term, scan_pack};

endmodule
