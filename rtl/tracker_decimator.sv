// Decimates every fourth compared line into reference and scan words of eight pixels.
module tracker_decimator (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        compare_valid,
  input  logic [12:0] compare_line,
  input  logic [8:0]  compare_word,
  input  logic [31:0] compare_reference,
  input  logic [31:0] compare_camera,
  output logic        word_valid,
  output logic [9:0]  word_row,
  output logic [5:0]  word_index,
  output logic [63:0] word_reference,
  output logic [63:0] word_scan
);

  function automatic logic [7:0] mean(input logic [31:0] pixels);
    logic [9:0] total;
    total = 10'(pixels[7:0]) + 10'(pixels[15:8]) + 10'(pixels[23:16]) + 10'(pixels[31:24]) + 10'd2;
    return 8'(total >> 2);
  endfunction

  logic       beat;
  logic [7:0] reference_pixel;
  logic [7:0] scan_pixel;
  logic [55:0] reference_pack;
  logic [55:0] scan_pack;

  assign beat = compare_valid & (compare_line[1:0] == 2'd0);
  assign reference_pixel = mean(compare_reference);
  assign scan_pixel = mean(compare_camera);

  // PACKING

  always_ff @(posedge clk) begin
    if (beat) begin
      reference_pack <= {reference_pixel, reference_pack[55:8]};
      scan_pack <= {scan_pixel, scan_pack[55:8]};
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= beat & (compare_word[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (beat & (compare_word[2:0] == 3'd7)) begin
      word_row <= compare_line[11:2];
      word_index <= compare_word[8:3];
      word_reference <= {reference_pixel, reference_pack};
      word_scan <= {scan_pixel, scan_pack};
    end
  end

endmodule
