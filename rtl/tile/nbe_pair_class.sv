// Exclusion class, NBFIX override and Lennard-Jones coefficients of one pair.
module nbe_pair_class
  import nbe_pkg::*;
(
  input  logic [19:2]                            stage_clock,
  input  logic [ATOM_INDEX_BITS-1:0]             stream_index,         // register 1
  input  logic [ATOM_INDEX_BITS-1:0]             stationary_index,     // register 1
  input  logic [MASK_BITS-1:0]                   mask,                 // register 1
  input  logic                                   member,               // register 1
  input  logic [LJ_BITS-1:0]                     stream_lj,            // register 1
  input  logic [LJ_BITS-1:0]                     stream_lj14,          // register 1
  input  logic [LJ_BITS-1:0]                     stationary_lj,        // register 1
  input  logic [LJ_BITS-1:0]                     stationary_lj14,      // register 1
  input  logic [NBFIX_ENTRIES*NBFIX_BITS-1:0]    nbfix,                // register 1
  input  logic [TYPE_BITS-1:0]                   stationary_type,      // register 1
  input  logic [17:0]                            inverse_cutoff,       // Q2.16
  input  logic [19:0]                            coulomb_constant,
  input  logic [19:0]                            coulomb_constant_14,
  output logic                                   kill,                 // register 2, excluded or not counted here
  output logic [19:0]                            coulomb_factor,       // register 4, Q8.12
  output logic [14:0]                            rmin,                 // register 12
  output logic [23:0]                            epsilon12,            // register 14
  output logic [20:0]                            hoff,                 // register 17
  output logic [23:0]                            qoff                  // register 19
);

  // EXCLUSION CLASS
  // Mask entries 0 to 31 hold stationary indices 32 to 1 below the streamed one, entries 32 to 63 those
  // 1 to 32 above. Each half is selected by the low bits of the index difference alone, so the window
  // tests on the full difference run beside the selection.
  logic [10:0] offset;
  logic [10:0] offset_less_one;
  logic        below;
  logic        above;
  logic [1:0]  class_below;
  logic [1:0]  class_above;
  logic [1:0]  exclusion;
  logic        one_four;

  assign offset = {1'b0, stationary_index} - {1'b0, stream_index};
  assign offset_less_one = {1'b0, stationary_index} + ~{1'b0, stream_index};
  assign below = &offset[10:5];
  assign above = ~|offset_less_one[10:5];
  assign class_below = mask[2*offset[4:0] +: 2];
  assign class_above = mask[64+2*offset_less_one[4:0] +: 2];

  always_comb begin
    if (below) begin
      exclusion = class_below;
    end else if (above) begin
      exclusion = class_above;
    end else begin
      exclusion = 2'b00;
    end
  end

  assign one_four = exclusion == 2'b01;

  // NBFIX MATCH
  logic [NBFIX_ENTRIES-1:0] match;
  logic [10:0]              fixed_rmin;
  logic [11:0]              fixed_epsilon;

  for (genvar slot = 0; slot < NBFIX_ENTRIES; slot++) begin : nbfix_match
    assign match[slot] = nbfix[NBFIX_BITS*slot] & (nbfix[NBFIX_BITS*slot+1 +: TYPE_BITS] == stationary_type);
  end

  // The lowest matching entry wins.
  always_comb begin
    fixed_rmin = '0;
    fixed_epsilon = '0;
    for (int slot = NBFIX_ENTRIES - 1; slot >= 0; slot--) begin
      if (match[slot]) begin
        fixed_rmin = nbfix[NBFIX_BITS*slot+7 +: 11];
        fixed_epsilon = nbfix[NBFIX_BITS*slot+18 +: 12];
      end
    end
  end

  // PAIR RMIN AND EPSILON OPERANDS
  // The class arrives late in this stage, so every candidate is registered and chosen in the next.
  logic        one_four_2;
  logic        match_2;
  logic [10:0] fixed_rmin_2;
  logic [11:0] fixed_epsilon_2;
  logic [14:0] rmin_normal_2;
  logic [14:0] rmin_14_2;
  logic [27:0] stream_roots_2;
  logic [27:0] stationary_roots_2;

  // A member pair is evaluated only by the tile whose stationary index is below the streamed one.
  always_ff @(posedge stage_clock[2]) begin
    kill <= exclusion[1] | (member & ~offset[10]);
    one_four_2 <= one_four;
    match_2 <= |match;
    fixed_rmin_2 <= fixed_rmin;
    fixed_epsilon_2 <= fixed_epsilon;
    rmin_normal_2 <= 15'(stream_lj[13:0]) + 15'(stationary_lj[13:0]);
    rmin_14_2 <= 15'(stream_lj14[13:0]) + 15'(stationary_lj14[13:0]);
    stream_roots_2 <= {stream_lj14[27:14], stream_lj[27:14]};
    stationary_roots_2 <= {stationary_lj14[27:14], stationary_lj[27:14]};
  end

  logic        fixed_2;
  logic [14:0] rmin_next;
  logic [14:0] rmin_3;
  logic        one_four_3;
  logic        fixed_3;
  logic [11:0] fixed_epsilon_3;
  logic [13:0] stream_root_3;
  logic [13:0] stationary_root_3;

  assign fixed_2 = match_2 & ~one_four_2;

  always_comb begin
    if (one_four_2) begin
      rmin_next = rmin_14_2;
    end else if (fixed_2) begin
      rmin_next = {fixed_rmin_2, 4'b0000};
    end else begin
      rmin_next = rmin_normal_2;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    rmin_3 <= rmin_next;
    one_four_3 <= one_four_2;
    fixed_3 <= fixed_2;
    fixed_epsilon_3 <= fixed_epsilon_2;
    stream_root_3 <= one_four_2 ? stream_roots_2[27:14] : stream_roots_2[13:0];
    stationary_root_3 <= one_four_2 ? stationary_roots_2[27:14] : stationary_roots_2[13:0];
  end

  // COULOMB CONSTANT
  always_ff @(posedge stage_clock[4]) begin
    coulomb_factor <= one_four_3 ? coulomb_constant_14 : coulomb_constant;
  end

  // EPSILON
  logic [19:0] epsilon_product;
  logic        fixed_4;
  logic [11:0] fixed_epsilon_4;
  logic [19:0] epsilon_5;
  logic [19:0] epsilon_13;
  logic [14:0] rmin_11;

  nbe_tmul #(
    .WIDTH_A(14),
    .WIDTH_B(14),
    .DROP   (8)
  ) epsilon_multiplier (
    .clock   (stage_clock[4]),
    .a       (stream_root_3),
    .b       (stationary_root_3),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (21'd0),
    .product (epsilon_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[4]) begin
    fixed_4 <= fixed_3;
    fixed_epsilon_4 <= fixed_epsilon_3;
  end

  always_ff @(posedge stage_clock[5]) begin
    epsilon_5 <= fixed_4 ? {3'b000, fixed_epsilon_4, 5'b00000} : epsilon_product;
  end

  nbe_delay #(
    .WIDTH (20),
    .STAGES(8)
  ) epsilon_delay (
    .stage_clock(stage_clock[13:6]),
    .data_in    (epsilon_5),
    .data_out   (epsilon_13)
  );

  always_ff @(posedge stage_clock[14]) begin
    epsilon12 <= (24'(epsilon_13) << 3) + (24'(epsilon_13) << 2);
  end

  // RMIN DELAY
  nbe_delay #(
    .WIDTH (15),
    .STAGES(8)
  ) rmin_delay (
    .stage_clock(stage_clock[11:4]),
    .data_in    (rmin_3),
    .data_out   (rmin_11)
  );

  always_ff @(posedge stage_clock[12]) begin
    rmin <= rmin_11;
  end

  // SWITCH OFFSETS
  // Rmin/roff and its third and sixth powers, at the stages where the switched forms need them. They
  // count only for switched pairs, which is tested where they are used.
  logic [20:0] ratio_product;
  logic [18:0] ratio_13;
  logic [18:0] ratio_14;
  logic [18:0] ratio_15;
  logic [19:0] ratio_square;
  logic [19:0] ratio_square_15;
  logic [20:0] hoff_product;
  logic [23:0] qoff_product;

  nbe_tmul #(
    .WIDTH_A(18),
    .WIDTH_B(15),
    .DROP   (12)
  ) ratio_multiplier (
    .clock   (stage_clock[12]),
    .a       (inverse_cutoff),
    .b       (rmin_11),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (22'd0),
    .product (ratio_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[13]) begin
    ratio_13 <= (|ratio_product[20:19]) ? 19'h7ffff : ratio_product[18:0];
  end

  nbe_tmul #(
    .WIDTH_A(19),
    .WIDTH_B(19),
    .DROP   (18),
    .SQUARE (1'b1)
  ) ratio_square_multiplier (
    .clock   (stage_clock[14]),
    .a       (ratio_13),
    .b       (ratio_13),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (21'd0),
    .product (ratio_square),
    .adjusted()
  );

  always_ff @(posedge stage_clock[14]) begin
    ratio_14 <= ratio_13;
  end

  always_ff @(posedge stage_clock[15]) begin
    ratio_15 <= ratio_14;
    ratio_square_15 <= ratio_square;
  end

  nbe_tmul #(
    .WIDTH_A(20),
    .WIDTH_B(19),
    .DROP   (18)
  ) hoff_multiplier (
    .clock   (stage_clock[16]),
    .a       (ratio_square_15),
    .b       (ratio_15),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (22'd0),
    .product (hoff_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[17]) begin
    hoff <= hoff_product;
  end

  nbe_tmul #(
    .WIDTH_A(21),
    .WIDTH_B(21),
    .DROP   (18),
    .SQUARE (1'b1)
  ) qoff_multiplier (
    .clock   (stage_clock[18]),
    .a       (hoff),
    .b       (hoff),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (25'd0),
    .product (qoff_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[19]) begin
    qoff <= qoff_product;
  end

endmodule
