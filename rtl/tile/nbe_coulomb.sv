// Coulomb force over r with force shifting and 1-4 scaling.
module nbe_coulomb
  import nbe_pkg::*;
(
  input  logic [25:2]            stage_clock,
  input  logic [CHARGE_BITS-1:0] stream_charge,      // register 1, Q1.18 e
  input  logic [CHARGE_BITS-1:0] stationary_charge,  // register 1, Q1.18 e
  input  logic [19:0]            coulomb_factor,     // register 4, Q8.12
  input  logic [23:0]            r2,                 // register 5
  input  logic [27:0]            inverse_r3,         // register 16, Q12.16
  input  logic [17:0]            inverse_cutoff2,    // Q2.16
  output logic [29:0]            magnitude,          // register 25
  output logic                   repel               // register 25
);

  // CHARGE MAGNITUDES
  logic [18:0] stream_magnitude;
  logic [18:0] stationary_magnitude;
  logic [18:0] stream_magnitude_2;
  logic [18:0] stationary_magnitude_2;
  logic        repel_2;

  assign stream_magnitude = (stream_charge[18:0] ^ {19{stream_charge[19]}}) + 19'(stream_charge[19]);
  assign stationary_magnitude = (stationary_charge[18:0] ^ {19{stationary_charge[19]}}) + 19'(stationary_charge[19]);

  always_ff @(posedge stage_clock[2]) begin
    stream_magnitude_2 <= stream_magnitude;
    stationary_magnitude_2 <= stationary_magnitude;
    repel_2 <= stream_charge[19] == stationary_charge[19];
  end

  nbe_delay #(
    .WIDTH (1),
    .STAGES(23)
  ) repel_delay (
    .stage_clock(stage_clock[25:3]),
    .data_in    (repel_2),
    .data_out   (repel)
  );

  // CHARGE PRODUCT
  logic [19:0] charge_product;
  logic [19:0] charge_product_4;
  logic [21:0] scaled_charge;
  logic [21:0] scaled_charge_6;
  logic [21:0] scaled_charge_7;

  nbe_tmul #(
    .WIDTH_A(19),
    .WIDTH_B(19),
    .DROP   (18)
  ) charge_multiplier (
    .clock   (stage_clock[3]),
    .a       (stream_magnitude_2),
    .b       (stationary_magnitude_2),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (21'd0),
    .product (charge_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[4]) begin
    charge_product_4 <= charge_product;
  end

  nbe_tmul #(
    .WIDTH_A(20),
    .WIDTH_B(20),
    .DROP   (18)
  ) constant_multiplier (
    .clock   (stage_clock[5]),
    .a       (coulomb_factor),
    .b       (charge_product_4),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (23'd0),
    .product (scaled_charge),
    .adjusted()
  );

  always_ff @(posedge stage_clock[6]) begin
    scaled_charge_6 <= scaled_charge;
  end

  always_ff @(posedge stage_clock[7]) begin
    scaled_charge_7 <= scaled_charge_6;
  end

  // SHIFT FACTOR
  // The multiplier returns 1 - r2/roff^2 directly, which is clamped at zero.
  logic [20:0] shift_offset;
  logic [16:0] shift_7;

  nbe_tmul #(
    .WIDTH_A(24),
    .WIDTH_B(18),
    .DROP   (22)
  ) shift_multiplier (
    .clock   (stage_clock[6]),
    .a       (r2),
    .b       (inverse_cutoff2),
    .addend  ('0),
    .negate  (1'b1),
    .offset  (21'h10000),
    .product (),
    .adjusted(shift_offset)
  );

  always_ff @(posedge stage_clock[7]) begin
    shift_7 <= shift_offset[20] ? 17'd0 : shift_offset[16:0];
  end

  // SHIFTED CHARGE TERM
  // kc |qi qj| is below 2^22 and the shift factor at most 2^16, so the model's saturation to 22 bits never acts.
  logic [22:0] shifted_charge;
  logic [21:0] shifted_charge_9;
  logic [21:0] shifted_charge_16;

  nbe_tmul #(
    .WIDTH_A(22),
    .WIDTH_B(17),
    .DROP   (16)
  ) shift_charge_multiplier (
    .clock   (stage_clock[8]),
    .a       (scaled_charge_7),
    .b       (shift_7),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (24'd0),
    .product (shifted_charge),
    .adjusted()
  );

  always_ff @(posedge stage_clock[9]) begin
    shifted_charge_9 <= shifted_charge[21:0];
  end

  nbe_delay #(
    .WIDTH (22),
    .STAGES(7)
  ) shifted_charge_delay (
    .stage_clock(stage_clock[16:10]),
    .data_in    (shifted_charge_9),
    .data_out   (shifted_charge_16)
  );

  // FORCE MAGNITUDE
  logic [31:0] force_product;
  logic [29:0] force_18;

  nbe_tmul #(
    .WIDTH_A(28),
    .WIDTH_B(22),
    .DROP   (18)
  ) force_multiplier (
    .clock   (stage_clock[17]),
    .a       (inverse_r3),
    .b       (shifted_charge_16),
    .addend  ('0),
    .negate  (1'b0),
    .offset  (33'd0),
    .product (force_product),
    .adjusted()
  );

  always_ff @(posedge stage_clock[18]) begin
    force_18 <= (|force_product[31:30]) ? 30'h3fffffff : force_product[29:0];
  end

  nbe_delay #(
    .WIDTH (30),
    .STAGES(7)
  ) force_delay (
    .stage_clock(stage_clock[25:19]),
    .data_in    (force_18),
    .data_out   (magnitude)
  );

endmodule
