// Display-list processor constants
`ifndef DLP_LANES
`define DLP_LANES 4
`endif

package dlp_pkg;

  // panel and tiles
  localparam int PANEL_WIDTH  = 1280;
  localparam int PANEL_HEIGHT = 480;
  localparam int TILE_COLS    = 20;
  localparam int TILE_ROWS    = 8;
  localparam int TILES        = TILE_COLS * TILE_ROWS;
  localparam int BANKS        = 8;

  // Binning lanes, 4 or 8. Lane l serves the columns c with c mod LANES == l, which
  // lie in banks l and l + 4 at 4 lanes.
  localparam int LANES        = `DLP_LANES;
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int LANE_BANKS   = BANKS / LANES;
  localparam int LANE_COLUMNS = (TILE_COLS + LANES - 1) / LANES;
  localparam int INDEX_BITS   = $clog2(LANE_COLUMNS * TILE_ROWS);

  // The lanes of bank columns 0 and 1 sit in street 0, those of columns 2 and 3 in street 1
  localparam int STREETS      = 2;

  // chunks and pointers
  localparam int CHUNKS       = 64;
  localparam int POINTER_BITS = 22;

  // Edge equations in tile units. A tile corner lies on a multiple of 1024 in 12.4
  // coordinates, so A x + B y adds a multiple of 1024 to C, and E >= 0 exactly when
  // floor(E / 1024) >= 0. Edges therefore carry floor(E / 1024), and steps carry A
  // and B themselves. Every corner in the panel has |E| < 2^32, which fits 23 bits.
  localparam int COORD_BITS   = 16;
  localparam int EDGE_BITS    = 23;
  localparam int STEP_BITS    = COORD_BITS + 1;

  // command opcodes, bits [63:60] of the first word
  localparam logic [3:0] OP_STATE    = 4'h1;
  localparam logic [3:0] OP_TRIANGLE = 4'h2;
  localparam logic [3:0] OP_RECT     = 4'h3;
  localparam logic [3:0] OP_JUMP     = 4'h4;
  localparam logic [3:0] OP_CALL     = 4'h5;
  localparam logic [3:0] OP_RETURN   = 4'h6;
  localparam logic [3:0] OP_END      = 4'h7;

  // decoded command kinds between decode, setup and traverse
  localparam logic [1:0] KIND_STATE    = 2'd0;
  localparam logic [1:0] KIND_TRIANGLE = 2'd1;
  localparam logic [1:0] KIND_RECT     = 2'd2;
  localparam logic [1:0] KIND_END      = 2'd3;

  // fault cause bits
  localparam int FAULT_OPCODE    = 0;
  localparam int FAULT_OVERFLOW  = 1;
  localparam int FAULT_UNDERFLOW = 2;
  localparam int FAULT_AXI       = 3;
  localparam int FAULT_FULL      = 4;
  localparam int FAULT_BITS      = 5;

  // slot states
  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_CLOSING  = 3'd1;
  localparam logic [2:0] SLOT_READY    = 3'd2;
  localparam logic [2:0] SLOT_READING  = 3'd3;
  localparam logic [2:0] SLOT_DRAINING = 3'd4;

  // register map, byte addresses
  localparam logic [15:0] REG_CONTROL   = 16'h0000;
  localparam logic [15:0] REG_STATUS    = 16'h0004;
  localparam logic [15:0] REG_FAULT     = 16'h0008;
  localparam logic [15:0] REG_FAULT_PC  = 16'h000C;
  localparam logic [15:0] REG_LIST_BASE = 16'h0010;
  localparam logic [15:0] REG_THRESHOLD = 16'h0014;
  localparam logic [15:0] REG_PRIMS     = 16'h0018;
  localparam logic [15:0] REG_APPENDS   = 16'h001C;
  localparam logic [15:0] REG_FRAMES    = 16'h0020;
  localparam logic [15:0] REG_FREE_LOW  = 16'h0024;
  localparam logic [15:0] REG_FREE_HIGH = 16'h0028;
  localparam logic [15:0] REG_SPARE     = 16'h002C;

  localparam logic [6:0] THRESHOLD_RESET = 7'd8;

endpackage
