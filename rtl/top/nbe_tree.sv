// Adder tree of the tiles' pair forces along the spine.
module nbe_tree
  import nbe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             stall,
  input  logic                             scan_en,

  // LAST TILE STAGE
  input  logic [N_TILES-1:0]               pf_valid,
  input  logic [N_TILES-1:0][PF_BITS-1:0]  pf_data,
  input  logic [ATOM_INDEX_BITS-1:0]       slot_index,

  // REDUCED RECORD
  output logic                             record_valid,
  output logic [ATOM_INDEX_BITS-1:0]       record_index,
  output logic [PF_BITS-1:0]               record_force,
  output logic                             idle
);

  localparam int AXES = 3;
  localparam int PAIRS = N_TILES / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam int HALVES = (QUADS + 1) / 2;

  logic [PAIRS*PF_BITS-1:0]   pair_sum;
  logic [QUADS*PF_BITS-1:0]   quad_sum;
  logic [QUADS*PF_BITS-1:0]   quad_reg;
  logic [HALVES*PF_BITS-1:0]  half_sum;
  logic [PF_BITS-1:0]         total;
  logic                       quad_valid;
  logic [ATOM_INDEX_BITS-1:0] quad_index;
  logic                       quad_clock;
  logic                       total_clock;

  // LEVELS 1 AND 2
  // Tiles 4q to 4q + 3 are neighbors along the spine, and the tile count is even.
  for (genvar a = 0; a < AXES; a++) begin : g_axis
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign pair_sum[PF_BITS*p + FORCE_BITS*a +: FORCE_BITS] =
        pf_data[2*p][FORCE_BITS*a +: FORCE_BITS] + pf_data[2*p+1][FORCE_BITS*a +: FORCE_BITS];
    end

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      if (2*q + 1 < PAIRS) begin : g_two
        assign quad_sum[PF_BITS*q + FORCE_BITS*a +: FORCE_BITS] =
          pair_sum[PF_BITS*(2*q) + FORCE_BITS*a +: FORCE_BITS] + pair_sum[PF_BITS*(2*q+1) + FORCE_BITS*a +: FORCE_BITS];
      end else begin : g_one
        assign quad_sum[PF_BITS*q + FORCE_BITS*a +: FORCE_BITS] = pair_sum[PF_BITS*(2*q) + FORCE_BITS*a +: FORCE_BITS];
      end
    end

    // LEVELS 3 AND 4
    for (genvar h = 0; h < HALVES; h++) begin : g_half
      if (2*h + 1 < QUADS) begin : g_two
        assign half_sum[PF_BITS*h + FORCE_BITS*a +: FORCE_BITS] =
          quad_reg[PF_BITS*(2*h) + FORCE_BITS*a +: FORCE_BITS] + quad_reg[PF_BITS*(2*h+1) + FORCE_BITS*a +: FORCE_BITS];
      end else begin : g_one
        assign half_sum[PF_BITS*h + FORCE_BITS*a +: FORCE_BITS] = quad_reg[PF_BITS*(2*h) + FORCE_BITS*a +: FORCE_BITS];
      end
    end

    if (HALVES > 1) begin : g_two
      assign total[FORCE_BITS*a +: FORCE_BITS] = half_sum[FORCE_BITS*a +: FORCE_BITS] + half_sum[PF_BITS + FORCE_BITS*a +: FORCE_BITS];
    end else begin : g_one
      assign total[FORCE_BITS*a +: FORCE_BITS] = half_sum[FORCE_BITS*a +: FORCE_BITS];
    end
  end

  // FIRST REGISTER STAGE
  // The tiles' valid bits are copies of one broadcast valid bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
    end else if (~stall) begin
      quad_valid <= |pf_valid;
    end
  end

  nbe_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad_index <= slot_index;
    quad_reg <= quad_sum;
  end

  // SECOND REGISTER STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (~stall) begin
      record_valid <= quad_valid;
    end
  end

  nbe_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    record_index <= quad_index;
    record_force <= total;
  end

  assign idle = ~quad_valid & ~record_valid;

endmodule
