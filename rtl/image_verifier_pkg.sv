// Sizes shared by the units of the image verifier.
package image_verifier_pkg;

  // SAD lanes of the tracker, 16 to 56
  localparam int LANES = 41;

  localparam int LINE_PIXELS = 2048;
  localparam int LINE_WORDS = 512;
  localparam int BAND_LINES = 64;
  localparam int MACROS = 22;

  // Macro index of each wrapper in the self-test
  localparam int MACRO_EDGE_STORE = 0;
  localparam int MACRO_TABLE = 2;
  localparam int MACRO_ACCUMULATION = 4;
  localparam int MACRO_BLUR = 8;
  localparam int MACRO_ALIGNMENT = 13;
  localparam int MACRO_FIFO = 15;
  localparam int MACRO_REFERENCE = 16;
  localparam int MACRO_SCAN = 20;

endpackage
