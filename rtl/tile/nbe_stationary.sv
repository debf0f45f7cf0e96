// Active and shadow stationary atom of one tile.
module nbe_stationary
  import nbe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,
  input  logic                       scan_en,
  input  logic                       bc_swap,
  input  logic                       bc_load,
  input  logic [BC_BITS-1:0]         bc_data,
  output logic                       valid,
  output logic [2:0][POS_BITS-1:0]   position,
  output logic [CHARGE_BITS-1:0]     charge,
  output logic [TYPE_BITS-1:0]       atom_type,
  output logic [ATOM_INDEX_BITS-1:0] index,
  output logic [LJ_BITS-1:0]         lj,
  output logic [LJ_BITS-1:0]         lj14
);

  // SHADOW
  logic                       shadow_clock;
  logic                       shadow_valid;
  logic [2:0][POS_BITS-1:0]   shadow_position;
  logic [CHARGE_BITS-1:0]     shadow_charge;
  logic [TYPE_BITS-1:0]       shadow_type;
  logic [ATOM_INDEX_BITS-1:0] shadow_index;
  logic [LJ_BITS-1:0]         shadow_lj;
  logic [LJ_BITS-1:0]         shadow_lj14;

  nbe_clock_gate shadow_gate (
    .clk        (clk),
    .enable     (bc_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clock(shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_valid <= rst_n & bc_data[BC_VALID];
    shadow_position <= {bc_data[BC_Z +: POS_BITS], bc_data[BC_Y +: POS_BITS], bc_data[BC_X +: POS_BITS]};
    shadow_charge <= bc_data[BC_CHARGE +: CHARGE_BITS];
    shadow_type <= bc_data[BC_TYPE +: TYPE_BITS];
    shadow_index <= bc_data[BC_INDEX +: ATOM_INDEX_BITS];
    shadow_lj <= bc_data[BC_LJ +: LJ_BITS];
    shadow_lj14 <= bc_data[BC_LJ14 +: LJ_BITS];
  end

  // ACTIVE
  // The swap uses the shadow as it was before this edge, so a preload in the same cycle waits for the next swap.
  logic active_clock;

  nbe_clock_gate active_gate (
    .clk        (clk),
    .enable     ((~stall & bc_swap) | ~rst_n),
    .test_enable(scan_en),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock) begin
    valid <= rst_n & shadow_valid;
    position <= shadow_position;
    charge <= shadow_charge;
    atom_type <= shadow_type;
    index <= shadow_index;
    lj <= shadow_lj;
    lj14 <= shadow_lj14;
  end

endmodule
