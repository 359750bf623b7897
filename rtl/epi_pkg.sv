package epi_pkg;

  localparam int VIEWS = 9;
  localparam int CENTER_VIEW = 4;
  localparam int LANES = 4;
  localparam int TAPS = 3;
  localparam int ROW_PIXELS = 512;
  localparam int ROW_WORDS = 128;
  localparam int OUT_FIFO_DEPTH = 16;

  // configuration reset values
  localparam logic [9:0] FRAME_ROWS_RESET = 10'd384;
  localparam logic [2:0] RECURSION_SHIFT_RESET = 3'd2;
  localparam logic [3:0] COST_SHIFT_RESET = 4'd4;
  localparam logic [7:0] CONFIDENCE_FLOOR_RESET = 8'd0;

  // control that travels with each phase of an issue slot
  typedef struct packed {
    logic       valid;
    logic       flush;
    logic [1:0] phase;
    logic [8:0] x;
    logic       first_row;
    logic [2:0] recursion_shift;
    logic [3:0] cost_shift;
  } slot_t;

  // shear of view offset u for hypothesis s, in quarter pixels, halves away from zero
  function automatic int shear_quarters(int u, int s, int shear);
    int n;
    n = u * (s - 8) * shear;
    if (n >= 0)
      return (n + 4) >>> 3;
    else
      return -((-n + 4) >>> 3);
  endfunction

endpackage
