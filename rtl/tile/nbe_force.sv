// Pair force components, the pair force register and the stationary force sum.
module nbe_force
  import nbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic [28:3]             stage_clock,
  input  logic [2:0]              delta_negative,     // register 2
  input  logic [2:0][14:0]        delta_magnitude,    // register 3
  input  logic [29:0]             lj_magnitude,       // register 25
  input  logic                    lj_negative,        // register 25
  input  logic [29:0]             coulomb_magnitude,  // register 25
  input  logic                    repel,              // register 25
  input  logic                    live_27,            // the slot in register 27 is live
  input  logic                    live_28,            // the slot in register 28 is live
  input  logic                    swap_28,            // register 28 holds a swap tag
  input  logic                    stationary_valid_28,
  input  logic                    sf_ready,
  output logic [PF_BITS-1:0]      pf_data,
  output logic                    sf_valid,
  output logic [PF_BITS-1:0]      sf_data
);

  // DELTA DELAY
  logic [2:0][14:0] delta_magnitude_26;
  logic [2:0]       delta_negative_27;

  nbe_delay #(
    .WIDTH (45),
    .STAGES(23)
  ) magnitude_delay (
    .stage_clock(stage_clock[26:4]),
    .data_in    (delta_magnitude),
    .data_out   (delta_magnitude_26)
  );

  nbe_delay #(
    .WIDTH (3),
    .STAGES(25)
  ) sign_delay (
    .stage_clock(stage_clock[27:3]),
    .data_in    (delta_negative),
    .data_out   (delta_negative_27)
  );

  // TOTAL FORCE OVER R
  // Both differences are formed at once, so that the magnitude needs no negation after the sign is known.
  // Only a sum of like signs can pass 2^30 and saturate.
  logic [30:0] both;
  logic [31:0] lj_less_coulomb;
  logic [31:0] coulomb_less_lj;
  logic        same_sign;
  logic [29:0] both_saturated;
  logic [29:0] difference;
  logic        total_negative;
  logic [29:0] total_26;
  logic        total_negative_26;
  logic        total_negative_27;

  assign both = 31'(lj_magnitude) + 31'(coulomb_magnitude);
  assign lj_less_coulomb = 32'(lj_magnitude) - 32'(coulomb_magnitude);
  assign coulomb_less_lj = 32'(coulomb_magnitude) - 32'(lj_magnitude);
  assign same_sign = lj_negative == ~repel;
  assign both_saturated = both[30] ? 30'h3fffffff : both[29:0];
  assign difference = lj_less_coulomb[31] ? coulomb_less_lj[29:0] : lj_less_coulomb[29:0];

  always_comb begin
    if (same_sign) begin
      total_negative = lj_negative;
    end else if (lj_negative) begin
      total_negative = coulomb_less_lj[31];
    end else begin
      total_negative = lj_less_coulomb[31];
    end
  end

  always_ff @(posedge stage_clock[26]) begin
    total_26 <= same_sign ? both_saturated : difference;
    total_negative_26 <= total_negative;
  end

  always_ff @(posedge stage_clock[27]) begin
    total_negative_27 <= total_negative_26;
  end

  // COMPONENTS
  // A zero total gives zero components whatever sign is taken for it.
  logic [PF_BITS-1:0] component;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_component
    nbe_tmul #(
      .WIDTH_A(30),
      .WIDTH_B(15),
      .DROP   (14)
    ) multiplier (
      .clock   (stage_clock[27]),
      .a       (total_26),
      .b       (delta_magnitude_26[axis]),
      .addend  ('0),
      .negate  (total_negative_27 ^ delta_negative_27[axis]),
      .offset  (32'd0),
      .product (),
      .adjusted(component[FORCE_BITS*axis +: FORCE_BITS])
    );
  end

  // PAIR FORCE REGISTER
  // It loads zero for every slot that is not live and at reset, so the output is zero between pairs.
  always_ff @(posedge stage_clock[28]) begin
    pf_data <= component & {PF_BITS{live_27 & rst_n}};
  end

  // STATIONARY SUM
  logic [PF_BITS-1:0] reduced;
  logic               sum_clock;
  logic               hold_clock;
  logic [PF_BITS-1:0] sum;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_sum
    assign reduced[FORCE_BITS*axis +: FORCE_BITS] = sum[FORCE_BITS*axis +: FORCE_BITS] - pf_data[FORCE_BITS*axis +: FORCE_BITS];
  end

  nbe_clock_gate sum_gate (
    .clk        (clk),
    .enable     ((~stall & (live_28 | swap_28)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= (rst_n & ~swap_28) ? reduced : '0;
  end

  // HOLD REGISTER
  nbe_clock_gate hold_gate (
    .clk        (clk),
    .enable     (~stall & swap_28),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    sf_data <= reduced;
  end

  // A tag loading the hold register wins over a drain in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_valid <= 1'b0;
    end else if (!stall && swap_28) begin
      sf_valid <= stationary_valid_28;
    end else if (sf_ready) begin
      sf_valid <= 1'b0;
    end
  end

endmodule
