`ifndef BGS_LANES
`define BGS_LANES 1
`endif

package bgs_pkg;

  // grid
  localparam int GRID_X = 32;
  localparam int GRID_Y = 24;
  localparam int GRID_Z = 8;
  localparam int TILES = 4;
  localparam int TILE_X = GRID_X / TILES;

  // tile sizing
  localparam int LANES = `BGS_LANES;

  // control bus commands
  localparam logic [2:0] CMD_SPLAT = 3'd1;
  localparam logic [2:0] CMD_NORMALIZE = 3'd2;
  localparam logic [2:0] CMD_ITERATE = 3'd3;
  localparam logic [2:0] CMD_REFILL = 3'd4;
  localparam logic [2:0] CMD_SLICE = 3'd5;

  // widths
  localparam int SUM_W = 20;
  localparam int SUM_UV = 22;
  localparam int SOL_W = 14;
  localparam int PAIR_W = 2 * SOL_W;
  localparam int ALPHA_W = 16;

endpackage
