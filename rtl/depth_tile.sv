// Tile mapping of the depth window: image row and column to bank and word.
module depth_tile
  import tsdf_pkg::*;
(
  input  logic               win_mode,
  input  logic [ROW_W-1:0]   row,
  input  logic [COL_W-1:0]   col,
  output logic [3:0]         bank,
  output logic [BANK_AW-1:0] addr
);

  logic [5:0] tile;

  // The bank is (tile[3:0] + 8 * row + 8 * tile[5:4]) mod 16, so the odd
  // ring rows and the odd 128-pixel column groups flip the top bank bit.
  // Tiles four apart in the next row up then never share a bank. Frames of
  // WIN_MODE 1 are at most 256 pixels wide, so tile[5] is unused there.
  assign tile = col[COL_W-1:3];
  assign bank = {tile[3] ^ tile[4] ^ row[0], tile[2:0]};
  assign addr = win_mode ? {row[6:0], tile[4]} : {row[5:0], tile[5:4]};

endmodule
