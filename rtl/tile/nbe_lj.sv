// Lennard-Jones force over r with CHARMM force switching.
module nbe_lj (
  input  logic [25:6] stage_clock,
  input  logic        switched,          // register 5
  input  logic [14:0] rmin,              // register 12, Q1.14
  input  logic [19:0] inverse_r,         // register 12, Q4.16
  input  logic [23:0] epsilon12,         // register 14, Q8.16
  input  logic [23:0] inverse_r2,        // register 14, Q8.16
  input  logic [20:0] hoff,              // register 17
  input  logic [23:0] qoff,              // register 19
  input  logic [19:0] switch_k12,        // Q4.16
  input  logic [19:0] switch_kr,         // Q4.16
  output logic [29:0] magnitude,         // register 25
  output logic        negative           // register 25
);

  localparam logic [19:0] ONE = 20'h10000;  // 1.0 in Q4.16, the switch factors outside the switching range

  // SWITCHED FLAG
  logic switched_15;
  logic switched_16;
  logic switched_17;
  logic switched_19;
  logic switched_20;

  nbe_delay #(
    .WIDTH (1),
    .STAGES(10)
  ) switched_delay (
    .stage_clock(stage_clock[15:6]),
    .data_in    (switched),
    .data_out   (switched_15)
  );

  always_ff @(posedge stage_clock[16]) begin
    switched_16 <= switched_15;
  end

  always_ff @(posedge stage_clock[17]) begin
    switched_17 <= switched_16;
  end

  nbe_delay #(
    .WIDTH (1),
    .STAGES(2)
  ) switched_late_delay (
    .stage_clock(stage_clock[19:18]),
    .data_in    (switched_17),
    .data_out   (switched_19)
  );

  always_ff @(posedge stage_clock[20]) begin
    switched_20 <= switched_19;
  end

  // RMIN OVER R
  logic [22:0] ratio_product;
  logic [18:0] ratio_14;
  logic [18:0] ratio_15;
  logic [18:0] ratio_16;

  nbe_tmul #(
    .WIDTH_A(20),
    .WIDTH_B(15),
    .DROP   (12)
  ) ratio_multiplier (
    .clock   (stage_clock[13]),
    .a       (inverse_r),
    .b       (rmin),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (24'd0),
    .product (ratio_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[14]) begin
    ratio_14 <= (|ratio_product[22:19]) ? 19'h7ffff : ratio_product[18:0];
  end

  // SQUARE AND CUBE
  logic [19:0] square_product;
  logic [19:0] square_16;
  logic [20:0] cube;
  logic [21:0] cube_offset;
  logic [20:0] cube_18;
  logic [20:0] cube_less_hoff_18;

  nbe_tmul #(
    .WIDTH_A(19),
    .WIDTH_B(19),
    .DROP   (18),
    .SQUARE (1'b1)
  ) square_multiplier (
    .clock   (stage_clock[15]),
    .a       (ratio_14),
    .b       (ratio_14),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (21'd0),
    .product (square_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[15]) begin
    ratio_15 <= ratio_14;
  end

  always_ff @(posedge stage_clock[16]) begin
    square_16 <= square_product;
    ratio_16 <= ratio_15;
  end

  // The same multiplier also returns h - hoff, which is clamped at zero.
  nbe_tmul #(
    .WIDTH_A (20),
    .WIDTH_B (19),
    .DROP    (18),
    .SUBTRACT(1'b1)
  ) cube_multiplier (
    .clock   (stage_clock[17]),
    .a       (square_16),
    .b       (ratio_16),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (switched_17 ? {1'b0, hoff} : 22'd0),
    .product (cube),
    .adjusted(cube_offset)
  );

  always_ff @(posedge stage_clock[18]) begin
    cube_18 <= cube;
    cube_less_hoff_18 <= cube_offset[21] ? 21'd0 : cube_offset[20:0];
  end

  // SIXTH POWER
  logic [23:0] sixth;
  logic [24:0] sixth_offset;
  logic [19:0] attraction_product;
  logic [23:0] sixth_20;
  logic [23:0] sixth_less_qoff_20;
  logic [19:0] attraction_20;

  nbe_tmul #(
    .WIDTH_A (21),
    .WIDTH_B (21),
    .DROP    (18),
    .SQUARE  (1'b1),
    .SUBTRACT(1'b1)
  ) sixth_multiplier (
    .clock   (stage_clock[19]),
    .a       (cube_18),
    .b       (cube_18),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (switched_19 ? {1'b0, qoff} : 25'd0),
    .product (sixth),
    .adjusted(sixth_offset)
  );

  nbe_tmul #(
    .WIDTH_A(21),
    .WIDTH_B(21),
    .DROP   (22)
  ) attraction_multiplier (
    .clock   (stage_clock[19]),
    .a       (cube_18),
    .b       (cube_less_hoff_18),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (21'd0),
    .product (attraction_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[20]) begin
    sixth_20 <= sixth;
    sixth_less_qoff_20 <= sixth_offset[24] ? 24'd0 : sixth_offset[23:0];
    attraction_20 <= attraction_product;
  end

  // BRACKET
  logic [25:0] repulsion;
  logic [23:0] attraction_scaled;
  logic [25:0] repulsion_22;
  logic [23:0] attraction_22;
  logic [26:0] forward;
  logic [26:0] backward;
  logic [25:0] bracket_23;
  logic        bracket_negative_23;

  nbe_tmul #(
    .WIDTH_A(24),
    .WIDTH_B(24),
    .DROP   (22)
  ) repulsion_multiplier (
    .clock   (stage_clock[21]),
    .a       (sixth_20),
    .b       (sixth_less_qoff_20),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (27'd0),
    .product (repulsion),
    .adjusted()
  );

  nbe_tmul #(
    .WIDTH_A(20),
    .WIDTH_B(20),
    .DROP   (16)
  ) attraction_scale_multiplier (
    .clock   (stage_clock[21]),
    .a       (switched_20 ? switch_kr : ONE),
    .b       (attraction_20),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (25'd0),
    .product (attraction_scaled),
    .adjusted()
  );

  always_ff @(posedge stage_clock[22]) begin
    repulsion_22 <= repulsion;
    attraction_22 <= attraction_scaled;
  end

  // The bracket magnitude stays below 2^26, since the repulsion term is 26 bits and the other is positive,
  // so the model's saturation to 26 bits never acts.
  assign forward = 27'(repulsion_22) - 27'(attraction_22);
  assign backward = 27'(attraction_22) - 27'(repulsion_22);

  always_ff @(posedge stage_clock[23]) begin
    bracket_negative_23 <= forward[26];
    bracket_23 <= forward[26] ? backward[25:0] : forward[25:0];
  end

  // ENERGY SCALE
  logic [27:0] scale_product;
  logic [27:0] scale_16;
  logic [31:0] scale_switched;
  logic [27:0] scale_18;
  logic [27:0] scale_23;

  nbe_tmul #(
    .WIDTH_A(24),
    .WIDTH_B(24),
    .DROP   (20)
  ) scale_multiplier (
    .clock   (stage_clock[15]),
    .a       (epsilon12),
    .b       (inverse_r2),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (29'd0),
    .product (scale_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[16]) begin
    scale_16 <= scale_product;
  end

  nbe_tmul #(
    .WIDTH_A(28),
    .WIDTH_B(20),
    .DROP   (16)
  ) scale_switch_multiplier (
    .clock   (stage_clock[17]),
    .a       (scale_16),
    .b       (switched_16 ? switch_k12 : ONE),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (33'd0),
    .product (scale_switched),
    .adjusted()
  );

  always_ff @(posedge stage_clock[18]) begin
    scale_18 <= (|scale_switched[31:28]) ? 28'hfffffff : scale_switched[27:0];
  end

  nbe_delay #(
    .WIDTH (28),
    .STAGES(5)
  ) scale_delay (
    .stage_clock(stage_clock[23:19]),
    .data_in    (scale_18),
    .data_out   (scale_23)
  );

  // FORCE MAGNITUDE
  logic [37:0] force_product;
  logic        bracket_negative_24;

  nbe_tmul #(
    .WIDTH_A(28),
    .WIDTH_B(26),
    .DROP   (16)
  ) force_multiplier (
    .clock   (stage_clock[24]),
    .a       (scale_23),
    .b       (bracket_23),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (39'd0),
    .product (force_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[24]) begin
    bracket_negative_24 <= bracket_negative_23;
  end

  always_ff @(posedge stage_clock[25]) begin
    magnitude <= (|force_product[37:30]) ? 30'h3fffffff : force_product[29:0];
    negative <= bracket_negative_24;
  end

endmodule
