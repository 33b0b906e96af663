package tsc_pkg;

  // taps per fir, chosen after trial synthesis (6 to 10)
  localparam int TAPS = 10;

  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 12;
  localparam int SET_BITS = TAPS * COEF_BITS;
  localparam int FRAC_BITS = 10;

  // fifo
  localparam int FIFO_DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam int FILL = 3;

  // a set above 8 taps takes two table words
  localparam int WORDS_PER_SET = (TAPS > 8) ? 2 : 1;

  localparam logic [COEF_BITS-1:0] UNITY = 12'h400;

endpackage
