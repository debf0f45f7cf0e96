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
  localparam int QUADS = (N_TILES + 3) / 4;
  localparam int LANES = QUADS * AXES;

  logic [N_TILES+3:0][PF_BITS-1:0]   padded;
  logic [LANES-1:0][FORCE_BITS-1:0]  quad_sum;
  logic [LANES-1:0][FORCE_BITS-1:0]  quad_carry;
  logic [LANES-1:0][FORCE_BITS-1:0]  sum_reg;
  logic [LANES-1:0][FORCE_BITS-1:0]  carry_reg;
  logic [AXES-1:0][FORCE_BITS-1:0]   total;
  logic                              quad_valid;
  logic [ATOM_INDEX_BITS-1:0]        quad_index;
  logic                              quad_clock;
  logic                              total_clock;

  // CARRY-SAVE STAGE
  // The far tiles' forces cross most of the spine, so the first stage only
  // compresses each group of four neighbouring tiles to a sum and a carry word
  // with two rows of full adders. Missing tiles of the last group add zero.
  assign padded = {{4*PF_BITS{1'b0}}, pf_data};

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    for (genvar a = 0; a < AXES; a++) begin : g_axis
      logic [FORCE_BITS-1:0] w, x, y, z;
      logic [FORCE_BITS-1:0] first_sum, first_carry;

      assign w = padded[4*q][FORCE_BITS*a +: FORCE_BITS];
      assign x = padded[4*q+1][FORCE_BITS*a +: FORCE_BITS];
      assign y = padded[4*q+2][FORCE_BITS*a +: FORCE_BITS];
      assign z = padded[4*q+3][FORCE_BITS*a +: FORCE_BITS];
      assign first_sum = w ^ x ^ y;
      assign first_carry = {(w[FORCE_BITS-2:0] & x[FORCE_BITS-2:0]) | (w[FORCE_BITS-2:0] & y[FORCE_BITS-2:0]) |
                            (x[FORCE_BITS-2:0] & y[FORCE_BITS-2:0]), 1'b0};
      assign quad_sum[AXES*q+a] = first_sum ^ first_carry ^ z;
      assign quad_carry[AXES*q+a] = {(first_sum[FORCE_BITS-2:0] & first_carry[FORCE_BITS-2:0]) |
                                     (first_sum[FORCE_BITS-2:0] & z[FORCE_BITS-2:0]) |
                                     (first_carry[FORCE_BITS-2:0] & z[FORCE_BITS-2:0]), 1'b0};
    end
  end

  // FINAL ADDITION
  // Sums wrap at the force width, as in the model.
  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      total[a] = '0;
      for (int q = 0; q < QUADS; q++) begin
        total[a] = total[a] + sum_reg[AXES*q+a] + carry_reg[AXES*q+a];
      end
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
    sum_reg <= quad_sum;
    carry_reg <= quad_carry;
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
