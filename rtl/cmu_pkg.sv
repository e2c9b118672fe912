package cmu_pkg;

  // sizing
  localparam int SITES = 25;
  localparam int SITE_BITS = 5;
  localparam int SLOT_BITS = 5;
  localparam int EXPORT_DEPTH = 32;
  localparam int CUTS = 8;

  // tile-to-top record link
  localparam int LINK_CREDITS = 8;
  localparam int LINK_STAGES = 2;
  localparam int BEAT_BITS = 30;
  localparam int RECORD_BITS = 60;

  // window counts for the stop at a unit-wide window boundary
  // Counts are compared modulo 2^WINDOW_BITS, so one side must never lead another by half that
  // range. The top takes a link's end marker only once the window two before it has been emitted,
  // which needs every side to have closed that window, so a side is at most two windows ahead
  // there. Behind the top, a link holds one more in its head and LINK_CREDITS / 2 end markers in
  // its FIFO, the export queue EXPORT_DEPTH markers of empty windows, the tables one window, and
  // after a root error the entry register holds the first descriptor of one more. That is 41
  // windows, against 63 for 7-bit counts.
  localparam int WINDOW_LEAD = EXPORT_DEPTH + LINK_CREDITS / 2 + 5;
  localparam int WINDOW_BITS = $clog2(WINDOW_LEAD + 1) + 1;

  // descriptor fields
  localparam int DESC_BITS = 48;
  localparam int ROOT_BITS = 10;
  localparam int SIZE_BITS = 15;
  localparam int D_ROOT_HI = 47;
  localparam int D_ROOT_LO = 38;
  localparam int D_PARITY = 37;
  localparam int D_SIZE_HI = 36;
  localparam int D_SIZE_LO = 22;
  localparam int D_VFIRST_HI = 21;
  localparam int D_VFIRST_LO = 17;
  localparam int D_VLAST_HI = 16;
  localparam int D_VLAST_LO = 12;
  localparam int D_GFIRST_HI = 11;
  localparam int D_GFIRST_LO = 7;
  localparam int D_GLAST_HI = 6;
  localparam int D_GLAST_LO = 2;
  localparam int D_CROSS = 1;
  localparam int D_BOUNDARY = 0;

  // record fields
  localparam int R_MARKER = 59;
  localparam int R_ROOT_HI = 58;
  localparam int R_ROOT_LO = 49;
  localparam int R_LABEL_HI = 48;
  localparam int R_LABEL_LO = 39;
  localparam int R_PARITY = 38;
  localparam int R_SIZE_HI = 37;
  localparam int R_SIZE_LO = 23;
  localparam int R_SIDE = 22;
  localparam int R_CROSS = 21;
  localparam int R_BOUNDARY = 20;
  localparam int R_GFIRST_HI = 19;
  localparam int R_GFIRST_LO = 15;
  localparam int R_GLAST_HI = 14;
  localparam int R_GLAST_LO = 10;
  localparam int R_RFIRST_HI = 9;
  localparam int R_RFIRST_LO = 5;
  localparam int R_RLAST_HI = 4;
  localparam int R_RLAST_LO = 0;

  // empty regrown span
  localparam logic [4:0] EMPTY_FIRST = 5'd31;
  localparam logic [4:0] EMPTY_LAST = 5'd0;

  // result word fields
  localparam int W_SET_ROOT_HI = 63;
  localparam int W_SET_ROOT_LO = 54;
  localparam int W_MEMBER_HI = 53;
  localparam int W_MEMBER_LO = 44;
  localparam int W_CUT_HI = 43;
  localparam int W_CUT_LO = 41;
  localparam int W_SIDE = 40;
  localparam int W_GFIRST_HI = 39;
  localparam int W_GFIRST_LO = 35;
  localparam int W_GLAST_HI = 34;
  localparam int W_GLAST_LO = 30;
  localparam int W_RFIRST_HI = 29;
  localparam int W_RFIRST_LO = 25;
  localparam int W_RLAST_HI = 24;
  localparam int W_RLAST_LO = 20;
  localparam int W_SIZE_HI = 19;
  localparam int W_SIZE_LO = 5;
  localparam int W_BOUNDARY = 4;
  localparam int W_LAST_OF_SET = 3;
  localparam int W_LAST_OF_WINDOW = 2;

  // run fields of a result word, cut to the regrown span
  localparam int RUN_BITS = W_CUT_HI - W_RLAST_LO + 1;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERROR = 12'h00C;
  localparam logic [11:0] A_SNAPSHOT = 12'h010;
  localparam logic [11:0] A_WINDOWS = 12'h014;
  localparam logic [11:0] A_RESULTS = 12'h018;
  localparam logic [11:0] A_ODD_SETS = 12'h01C;
  localparam logic [11:0] A_BIST_CTRL = 12'h020;
  localparam logic [11:0] A_BIST_STATUS = 12'h024;
  localparam logic [11:0] A_TILE_STATUS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h434D_0100;

  // scan chains
  localparam int CHAINS = 10;

endpackage
