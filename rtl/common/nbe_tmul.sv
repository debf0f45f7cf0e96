// Truncated unsigned product with constant correction over two pipeline stages.
module nbe_tmul #(
  parameter int WIDTH_A = 20,
  parameter int WIDTH_B = 20,
  parameter int DROP = 16,
  parameter bit SQUARE = 1'b0,           // b equals a
  parameter bit SUBTRACT = 1'b0,         // offset is subtracted
  localparam int WIDTH_P = WIDTH_A + WIDTH_B - DROP
) (
  input  logic                       clock,     // gated clock of the carry-save register
  input  logic [WIDTH_A-1:0]         a,
  input  logic [WIDTH_B-1:0]         b,
  input  logic [WIDTH_A+WIDTH_B-1:0] addend,    // added before the cut, exact only where no column is dropped
  input  logic                       negate,    // stage 2
  input  logic [WIDTH_P:0]           offset,    // stage 2
  output logic [WIDTH_P-1:0]         product,   // stage 2, not registered here
  output logic [WIDTH_P:0]           adjusted   // stage 2, plus or minus product, plus or minus offset
);

  localparam int GUARD = 6;
  localparam int FULL = WIDTH_A + WIDTH_B;
  localparam int CUT = (DROP > GUARD) ? DROP - GUARD : 0;
  localparam int KEPT = FULL - CUT;
  localparam int SHIFT = DROP - CUT;

  // Expected value of the columns below CUT plus half an output LSB.
  function automatic longint correction(int width_a, int width_b, int drop);
    longint total;
    int count;
    total = 0;
    if (drop == 0) begin
      return 0;
    end
    for (int column = 0; column < CUT; column++) begin
      count = 0;
      for (int i = 0; i < width_a; i++) begin
        if (column - i >= 0 && column - i < width_b) begin
          count++;
        end
      end
      total += longint'(count) << column;
    end
    return (total >> 2) + (longint'(1) << (drop - 1));
  endfunction

  // Operands left after a number of carry-save levels.
  function automatic int operands_after(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Carry-save levels that bring a count of operands down to two.
  function automatic int depth(int count);
    int levels;
    levels = 0;
    while (operands_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // The correction bits below CUT are left out, since the rows are zero there and never carry.
  localparam longint CORRECTION = correction(WIDTH_A, WIDTH_B, DROP) >> CUT;
  localparam int COUNT = WIDTH_B + 2;
  localparam int LEVELS = depth(COUNT);

  // STAGE 1: PARTIAL PRODUCTS AND CARRY-SAVE TREE
  // Each row holds columns CUT and up only, so no dropped column is ever formed. A square folds
  // each pair of equal terms a_i a_j + a_j a_i into one bit a column higher, kept when i + j reaches
  // CUT as in the full array, and its diagonal terms a_j a_j = a_j take the place of the empty row 0.
  // The rows, the correction and the addend add up to less than 2^KEPT, so no carry leaves the top
  // column of the tree.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int N = operands_after(COUNT, level);

    logic [KEPT-1:0] operand [N];

    if (level == 0) begin : rows
      for (genvar j = 0; j < WIDTH_B; j++) begin : row
        logic [FULL-1:0] terms;

        if (SQUARE && j == 0) begin : diagonal
          always_comb begin
            terms = '0;
            for (int i = 0; i < WIDTH_A; i++) begin
              if (2 * i >= CUT) begin
                terms[2*i] = a[i];
              end
            end
          end
        end else if (SQUARE) begin : folded
          logic [FULL-1:0] pairs;
          assign pairs = ((FULL'(a) & ((FULL'(1) << j) - 1)) << (j + 1)) & ~((FULL'(1) << (CUT + 1)) - 1);
          assign terms = a[j] ? pairs : '0;
        end else begin : plain
          assign terms = b[j] ? FULL'(a) << j : '0;
        end

        assign operand[j] = terms[FULL-1:CUT];
      end
      assign operand[WIDTH_B] = KEPT'(CORRECTION);
      assign operand[WIDTH_B+1] = addend[FULL-1:CUT];
    end else begin : compress
      localparam int TRIPLES = operands_after(COUNT, level - 1) / 3;
      localparam int SPARE = operands_after(COUNT, level - 1) % 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : triple
        logic [KEPT-1:0] x;
        logic [KEPT-1:0] y;
        logic [KEPT-1:0] z;
        assign x = tree[level-1].operand[3*t];
        assign y = tree[level-1].operand[3*t+1];
        assign z = tree[level-1].operand[3*t+2];
        assign operand[2*t] = x ^ y ^ z;
        assign operand[2*t+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < SPARE; r++) begin : pass
        assign operand[2*TRIPLES+r] = tree[level-1].operand[3*TRIPLES+r];
      end
    end
  end

  logic [KEPT-1:0] sum;
  logic [KEPT-1:0] carry;

  always_ff @(posedge clock) begin
    sum <= tree[LEVELS].operand[0];
    carry <= tree[LEVELS].operand[1];
  end

  // STAGE 2: CARRY-PROPAGATE ADDERS
  logic [KEPT-1:0] total;

  assign total = sum + carry;
  assign product = total[KEPT-1:SHIFT];

  // Negation inverts both vectors, since -floor(x / 2^SHIFT) = floor((~sum + ~carry + 2^SHIFT + 1) / 2^SHIFT),
  // and a subtracted offset is inverted with one more 2^SHIFT. The four terms pass two carry-save levels
  // written out, so that the final add stays a two-input adder.
  logic [KEPT:0] sum_signed;
  logic [KEPT:0] carry_signed;
  logic [KEPT:0] shifted_offset;
  logic [KEPT:0] rounding;
  logic [KEPT:0] first_sum;
  logic [KEPT:0] first_carry;
  logic [KEPT:0] second_sum;
  logic [KEPT:0] second_carry;
  logic [KEPT:0] offset_total;

  assign sum_signed = {1'b0, sum} ^ {(KEPT + 1){negate}};
  assign carry_signed = {1'b0, carry} ^ {(KEPT + 1){negate}};
  assign shifted_offset = {SUBTRACT ? ~offset : offset, SHIFT'(0)};
  assign rounding = (negate ? (KEPT + 1)'((1 << SHIFT) + 1) : '0) + (SUBTRACT ? (KEPT + 1)'(1 << SHIFT) : '0);

  assign first_sum = sum_signed ^ carry_signed ^ shifted_offset;
  assign first_carry = ((sum_signed & carry_signed) | (sum_signed & shifted_offset) | (carry_signed & shifted_offset)) << 1;
  assign second_sum = first_sum ^ first_carry ^ rounding;
  assign second_carry = ((first_sum & first_carry) | (first_sum & rounding) | (first_carry & rounding)) << 1;
  assign offset_total = second_sum + second_carry;
  assign adjusted = offset_total[KEPT:SHIFT];

endmodule
