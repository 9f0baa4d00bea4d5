// Sizes and fixed timing of the Quagga-LSC scan controller.
package quagga_pkg;

  // SIZING
  localparam int CT_SLICES = 3;  // corner-turn slices per colour, 1 to 3

  // TILE
  localparam int COLUMNS = 64;
  localparam int ROWS = 16;
  localparam int COLOURS = 3;
  localparam int CHANNELS = COLUMNS * COLOURS;
  localparam int GROUPS = 12;
  localparam int GROUP_CHANNELS = CHANNELS / GROUPS;
  localparam int PLANES = 16;
  localparam int SEGMENTS = 11;

  // ROW SLOT
  localparam int SLOT_CYCLES = 1152;
  localparam int DISPLAY_CYCLES = 1024;
  localparam int ROW_DIS_FIRST = 1028;
  localparam int ROW_DIS_LAST = 1091;
  localparam int CHAN_PRE_FIRST = 1096;
  localparam int CHAN_PRE_LAST = 1143;
  localparam int SWAP_ROW = 15;
  localparam int PREFETCH_FIRST = 8;
  localparam int SUBFRAMES = 64;

  // AHB ADDRESS MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_LUT_BASE = 16'h0800;
  localparam logic [15:0] ADDR_GAIN_BASE = 16'h1000;
  localparam int GAIN_READ_WAITS = 6;

  // FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_WIDTH = 51;

endpackage
