// Squared distance of one pair with its cutoff and switching tests.
module nbe_r2 (
  input  logic [5:3]       stage_clock,
  input  logic [2:0]       negative,        // register 2
  input  logic [2:0][14:0] ones_complement, // register 2
  input  logic [23:0]      cutoff_squared,
  input  logic [23:0]      switch_squared,
  output logic             kill,            // outside the cutoff, into register 5
  output logic [23:0]      r2,              // register 5
  output logic             switched         // register 5
);

  // SQUARES
  // The square of the magnitude e + s is e^2 + s (2e + 1), and no column is dropped, so the sign
  // term enters as an addend.
  logic [2:0][23:0] square_product;
  logic [2:0][23:0] square;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_square
    nbe_tmul #(
      .WIDTH_A(15),
      .WIDTH_B(15),
      .DROP   (6),
      .SQUARE (1'b1)
    ) multiplier (
      .clock   (stage_clock[3]),
      .a       (ones_complement[axis]),
      .b       (ones_complement[axis]),
      .addend  (negative[axis] ? 30'({ones_complement[axis], 1'b1}) : 30'd0),
      .negate  (1'b0),
      .offset  (25'd0),
      .product (square_product[axis]),
      .adjusted()
    );
  end

  always_ff @(posedge stage_clock[4]) begin
    square <= square_product;
  end

  // SUM AND RANGE TESTS
  // The squares are reduced to a carry-save pair once, and the sum and both comparisons add that pair in parallel.
  logic [26:0] sum_vector;
  logic [26:0] carry_vector;
  logic [26:0] total;
  logic [26:0] cutoff_inverse;
  logic [26:0] cutoff_majority;
  logic [26:0] cutoff_test;
  logic [26:0] switch_inverse;
  logic [26:0] switch_majority;
  logic [26:0] switch_test;

  assign sum_vector = {3'b000, square[0] ^ square[1] ^ square[2]};
  assign carry_vector = {2'b00, (square[0] & square[1]) | (square[0] & square[2]) | (square[1] & square[2]), 1'b0};
  assign total = sum_vector + carry_vector;

  // r2 - cutoff_squared, negative inside the cutoff
  assign cutoff_inverse = ~27'(cutoff_squared);
  assign cutoff_majority = (sum_vector & carry_vector) | (sum_vector & cutoff_inverse) | (carry_vector & cutoff_inverse);
  assign cutoff_test = (sum_vector ^ carry_vector ^ cutoff_inverse) + {cutoff_majority[25:0], 1'b1};

  // r2 - switch_squared - 1, negative unless switched
  assign switch_inverse = ~27'(switch_squared);
  assign switch_majority = (sum_vector & carry_vector) | (sum_vector & switch_inverse) | (carry_vector & switch_inverse);
  assign switch_test = (sum_vector ^ carry_vector ^ switch_inverse) + {switch_majority[25:0], 1'b0};

  assign kill = ~cutoff_test[26];

  always_ff @(posedge stage_clock[5]) begin
    r2 <= total[23:0];
    switched <= ~switch_test[26];
  end

endmodule
