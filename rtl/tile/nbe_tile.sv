// One pair-pipeline tile: a double-buffered stationary atom against the broadcast stream.
module nbe_tile
  import nbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // STALL AND BROADCAST
  input  logic                        stall,
  input  logic                        bc_valid,
  input  logic                        bc_swap,
  input  logic                        bc_member,
  input  logic                        bc_cfg,
  input  logic                        bc_load,
  input  logic [BC_BITS-1:0]          bc_data,

  // PAIR FORCE
  output logic                        pf_valid,
  output logic [PF_BITS-1:0]          pf_data,

  // STATIONARY FORCE
  output logic                        sf_valid,
  output logic [PF_BITS-1:0]          sf_data,
  input  logic                        sf_ready,

  // TEST
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);
endmodule
