// Reciprocal square root of r2 by seed and one Newton step, and the powers 1/r^2 and 1/r^3.
module nbe_rsqrt (
  input  logic [16:6] stage_clock,
  input  logic [23:0] r2,              // register 5
  output logic [19:0] inverse_r,       // register 12, Q4.16
  output logic [23:0] inverse_r2,      // register 14, Q8.16
  output logic [27:0] inverse_r3       // register 16, Q12.16
);

  // NORMALIZATION AND SEED
  // The exponent counts leading zero bit pairs and stops at 11. The leading pair is found one-hot,
  // so the normalized word is an AND-OR selection rather than a shift by an encoded count.
  logic [11:0] leading;
  logic [3:0]  exponent_next;
  logic [23:0] normalized;
  logic [5:0]  index;
  logic [15:0] seed_next;

  for (genvar pair = 0; pair < 11; pair++) begin : leading_pair
    if (pair == 0) begin : top
      assign leading[pair] = |r2[23:22];
    end else begin : lower
      assign leading[pair] = |r2[23-2*pair -: 2] & ~|r2[23:24-2*pair];
    end
  end

  assign leading[11] = ~|r2[23:2];

  always_comb begin
    exponent_next = 4'd0;
    normalized = '0;
    for (int pair = 0; pair < 12; pair++) begin
      if (leading[pair]) begin
        exponent_next = exponent_next | 4'(pair);
        normalized = normalized | (r2 << (2 * pair));
      end
    end
  end

  assign index = normalized[23] ? {1'b1, normalized[22:18]} : {1'b0, normalized[21:17]};

  nbe_seed_rom seed_rom (
    .index(index),
    .seed (seed_next)
  );

  logic [15:0] seed_6;
  logic [17:0] mantissa_6;
  logic [3:0]  exponent_6;

  always_ff @(posedge stage_clock[6]) begin
    seed_6 <= seed_next;
    mantissa_6 <= normalized[23:6];
    exponent_6 <= exponent_next;
  end

  // SEED SQUARE
  logic [15:0] seed_square;
  logic [15:0] seed_7;
  logic [17:0] mantissa_7;
  logic [3:0]  exponent_7;
  logic [15:0] seed_square_8;
  logic [15:0] seed_8;
  logic [17:0] mantissa_8;
  logic [3:0]  exponent_8;

  nbe_tmul #(
    .WIDTH_A(16),
    .WIDTH_B(16),
    .DROP   (16),
    .SQUARE (1'b1)
  ) seed_multiplier (
    .clock   (stage_clock[7]),
    .a       (seed_6),
    .b       (seed_6),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (17'd0),
    .product (seed_square),
    .adjusted()
  );

  always_ff @(posedge stage_clock[7]) begin
    seed_7 <= seed_6;
    mantissa_7 <= mantissa_6;
    exponent_7 <= exponent_6;
  end

  always_ff @(posedge stage_clock[8]) begin
    seed_square_8 <= seed_square;
    seed_8 <= seed_7;
    mantissa_8 <= mantissa_7;
    exponent_8 <= exponent_7;
  end

  // NEWTON FACTOR
  // The multiplier returns 3 - m y0^2 directly, and the model guarantees that it fits 18 bits.
  logic [18:0] newton_adjusted;
  logic [15:0] seed_9;
  logic [3:0]  exponent_9;
  logic [17:0] newton_10;
  logic [15:0] seed_10;
  logic [3:0]  exponent_10;

  nbe_tmul #(
    .WIDTH_A(18),
    .WIDTH_B(16),
    .DROP   (16)
  ) newton_multiplier (
    .clock   (stage_clock[9]),
    .a       (mantissa_8),
    .b       (seed_square_8),
    .addend  ('0),
    .negate  (1'b1),
    .offset  (19'(3 << 16)),
    .product (),
    .adjusted(newton_adjusted)
  );

  always_ff @(posedge stage_clock[9]) begin
    seed_9 <= seed_8;
    exponent_9 <= exponent_8;
  end

  always_ff @(posedge stage_clock[10]) begin
    newton_10 <= newton_adjusted[17:0];
    seed_10 <= seed_9;
    exponent_10 <= exponent_9;
  end

  // REFINED ROOT AND 1/R
  logic [16:0] refined;
  logic [3:0]  exponent_11;
  logic [27:0] scaled;

  nbe_tmul #(
    .WIDTH_A(18),
    .WIDTH_B(16),
    .DROP   (17)
  ) refine_multiplier (
    .clock   (stage_clock[11]),
    .a       (newton_10),
    .b       (seed_10),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (18'd0),
    .product (refined),
    .adjusted()
  );

  always_ff @(posedge stage_clock[11]) begin
    exponent_11 <= exponent_10;
  end

  assign scaled = 28'(refined) << exponent_11;

  always_ff @(posedge stage_clock[12]) begin
    inverse_r <= (|scaled[27:20]) ? 20'hfffff : scaled[19:0];
  end

  // POWERS
  logic [23:0] square_product;
  logic [19:0] inverse_r_13;
  logic [19:0] inverse_r_14;
  logic [27:0] cube_product;

  nbe_tmul #(
    .WIDTH_A(20),
    .WIDTH_B(20),
    .DROP   (16),
    .SQUARE (1'b1)
  ) square_multiplier (
    .clock   (stage_clock[13]),
    .a       (inverse_r),
    .b       (inverse_r),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (25'd0),
    .product (square_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[13]) begin
    inverse_r_13 <= inverse_r;
  end

  always_ff @(posedge stage_clock[14]) begin
    inverse_r2 <= square_product;
    inverse_r_14 <= inverse_r_13;
  end

  nbe_tmul #(
    .WIDTH_A(24),
    .WIDTH_B(20),
    .DROP   (16)
  ) cube_multiplier (
    .clock   (stage_clock[15]),
    .a       (inverse_r2),
    .b       (inverse_r_14),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (29'd0),
    .product (cube_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[16]) begin
    inverse_r3 <= cube_product;
  end

endmodule
