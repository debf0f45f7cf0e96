// CHARMM nonbonded pair array: N_TILES pair tiles around a spine of atom and parameter stores.
module nbe_array
  import nbe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,

  // NEIGHBOR-LIST ID STREAM
  input  logic                         id_valid,
  input  logic [ID_BITS-1:0]           id_data,
  output logic                         id_ready,

  // ATOM LOAD
  input  logic                         ld_valid,
  input  logic [STORE_BITS-1:0]        ld_data,
  output logic                         ld_ready,

  // FORCE OUTPUT
  output logic                         fo_valid,
  output logic [FO_BITS-1:0]           fo_data,
  input  logic                         fo_ready,

  // AXI4-LITE REGISTERS ON CFG_CLK
  input  logic                         axil_awvalid,
  output logic                         axil_awready,
  input  logic [11:0]                  axil_awaddr,
  input  logic                         axil_wvalid,
  output logic                         axil_wready,
  input  logic [31:0]                  axil_wdata,
  input  logic [3:0]                   axil_wstrb,
  output logic                         axil_bvalid,
  input  logic                         axil_bready,
  output logic [1:0]                   axil_bresp,
  input  logic                         axil_arvalid,
  output logic                         axil_arready,
  input  logic [11:0]                  axil_araddr,
  output logic                         axil_rvalid,
  input  logic                         axil_rready,
  output logic [31:0]                  axil_rdata,
  output logic [1:0]                   axil_rresp,

  // TEST
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [ARRAY_SCAN_CHAINS-1:0] scan_in,
  output logic [ARRAY_SCAN_CHAINS-1:0] scan_out
);
endmodule
