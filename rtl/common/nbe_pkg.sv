// Shared sizes and record layouts of the Naktong-NBE pair array.
package nbe_pkg;

  // ARRAY SIZE
  localparam int N_TILES = 12;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int ARRAY_SCAN_CHAINS = 8;
  localparam int TILE_LATENCY = 28;       // bc_* at the tile pins to pf_* at the tile pins, unstalled cycles

  // ATOMS AND TYPES
  localparam int ATOM_INDEX_BITS = 10;
  localparam int MAX_ATOMS = 1024;
  localparam int TYPE_BITS = 6;
  localparam int POS_BITS = 20;
  localparam int CHARGE_BITS = 20;
  localparam int MASK_BITS = 128;
  localparam int LJ_BITS = 28;
  localparam int NBFIX_ENTRIES = 8;
  localparam int NBFIX_BITS = 30;

  // ATOM STORE WORD AND BROADCAST RECORD
  localparam int STORE_BITS = 256;
  localparam int BC_BITS = 520;
  localparam int BC_X = 0;
  localparam int BC_Y = 20;
  localparam int BC_Z = 40;
  localparam int BC_CHARGE = 60;
  localparam int BC_TYPE = 80;
  localparam int BC_INDEX = 86;
  localparam int BC_MASK = 96;
  localparam int BC_VALID = 96;         // preload record only, shares the mask field
  localparam int BC_LJ = 224;
  localparam int BC_LJ14 = 252;
  localparam int BC_NBFIX = 280;
  localparam int STORE_USED_BITS = 224;

  // CONFIGURATION RECORD
  localparam int CFG_BOX_X = 0;
  localparam int CFG_BOX_Y = 20;
  localparam int CFG_BOX_Z = 40;
  localparam int CFG_RC2 = 60;
  localparam int CFG_RON2 = 84;
  localparam int CFG_INV_ROFF = 108;
  localparam int CFG_INV_ROFF2 = 126;
  localparam int CFG_K12 = 144;
  localparam int CFG_KR = 164;
  localparam int CFG_KC = 184;
  localparam int CFG_KC14 = 204;
  localparam int CFG_BITS = 224;

  // ID WORD
  localparam int ID_BITS = 16;
  localparam int ID_EOG = 10;
  localparam int ID_EOF = 11;
  localparam int ID_EMPTY = 12;

  // FORCES
  localparam int FORCE_BITS = 32;
  localparam int PF_BITS = 96;
  localparam int FO_BITS = 128;
  localparam int FO_INDEX = 96;
  localparam int FO_KIND = 127;

  // TOP
  localparam int ARRAY_LATENCY = TILE_LATENCY + 8;   // ID accepted to reduced record presented, unstalled, FIFO empty
  localparam int LATENCY_LIMIT = 44;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_THRESHOLD = FIFO_DEPTH - 5;    // one drain record past the held registers, two writes a cycle for two cycles
  localparam int DRAIN_ROOM = (LATENCY_LIMIT - ARRAY_LATENCY - 2 > 1) ? LATENCY_LIMIT - ARRAY_LATENCY - 2 : 1;
  localparam int STALL_DRAIN_ROOM = FIFO_THRESHOLD - 2;
  localparam int RECORD_BITS = PF_BITS + ATOM_INDEX_BITS + 1;
  localparam int PRELOAD_BITS = BC_NBFIX;             // preload record: atom fields, valid bit and both LJ entries
  localparam logic [31:0] BLOCK_ID = 32'h4E424501;

endpackage
