// Periodic deltas of one pair, as sign and magnitude.
module nbe_delta
  import nbe_pkg::*;
(
  input  logic [3:2]               stage_clock,
  input  logic [2:0][POS_BITS-1:0] stream_position,      // register 1
  input  logic [2:0][POS_BITS-1:0] stationary_position,  // register 1
  input  logic [2:0][POS_BITS-1:0] box,
  output logic                     kill,                 // from register 2, far or zero distance
  output logic [2:0]               negative,             // register 2
  output logic [2:0][14:0]         ones_complement,      // register 2, magnitude less the sign bit
  output logic [2:0][14:0]         magnitude             // register 3
);

  localparam int WIDE = POS_BITS + 2;

  // Three-input sum through one carry-save level, so that only one carry chain is in the path.
  function automatic logic [WIDE-1:0] add3(
    logic [WIDE-1:0] first,
    logic [WIDE-1:0] second,
    logic [WIDE-1:0] third,
    logic            carry_in
  );
    logic [WIDE-1:0] sum;
    logic [WIDE-1:0] majority;
    sum = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return sum + {majority[WIDE-2:0], carry_in};
  endfunction

  logic [2:0]       negative_next;
  logic [2:0][14:0] ones_complement_next;
  logic [2:0][6:0]  high_next;
  logic [2:0][6:0]  high;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_delta
    logic [WIDE-1:0] stream;
    logic [WIDE-1:0] stationary;
    logic [WIDE-1:0] length;
    logic [WIDE-1:0] half;
    logic [WIDE-1:0] difference;
    logic [WIDE-1:0] lowered;
    logic [WIDE-1:0] raised;
    logic [WIDE-1:0] above_test;
    logic [WIDE-1:0] below_test;
    logic [WIDE-1:0] wrapped;
    logic [14:0]     difference_folded;
    logic [14:0]     lowered_folded;
    logic [14:0]     raised_folded;

    assign stream = {{2{stream_position[axis][POS_BITS-1]}}, stream_position[axis]};
    assign stationary = {{2{stationary_position[axis][POS_BITS-1]}}, stationary_position[axis]};
    assign length = {2'b00, box[axis]};
    assign half = {3'b000, box[axis][POS_BITS-1:1]};

    // CANDIDATES
    // All five sums start together from the positions, and the box tests select among them.
    assign difference = stream - stationary;
    assign lowered = ~add3(~stream, stationary, length, 1'b0);      // difference - length
    assign raised = add3(stream, ~stationary, length, 1'b1);        // difference + length
    assign above_test = add3(half, ~stream, stationary, 1'b1);      // half - difference
    assign below_test = add3(stream, ~stationary, half, 1'b1);      // difference + half

    // Each candidate is folded by its own sign before the selection.
    assign difference_folded = difference[14:0] ^ {15{difference[WIDE-1]}};
    assign lowered_folded = lowered[14:0] ^ {15{lowered[WIDE-1]}};
    assign raised_folded = raised[14:0] ^ {15{raised[WIDE-1]}};

    // PERIODIC WRAP
    always_comb begin
      if (above_test[WIDE-1]) begin
        wrapped = lowered;
        ones_complement_next[axis] = lowered_folded;
      end else if (below_test[WIDE-1]) begin
        wrapped = raised;
        ones_complement_next[axis] = raised_folded;
      end else begin
        wrapped = difference;
        ones_complement_next[axis] = difference_folded;
      end
    end

    assign negative_next[axis] = wrapped[WIDE-1];
    assign high_next[axis] = wrapped[WIDE-1:15];
  end

  always_ff @(posedge stage_clock[2]) begin
    negative <= negative_next;
    ones_complement <= ones_complement_next;
    high <= high_next;
  end

  // RANGE
  // A delta is far from 2^15 in magnitude, where a negative one has all high bits set and a low part
  // other than zero, that is a ones' complement other than all ones.
  logic [2:0] far;
  logic [2:0] zero;

  for (genvar axis = 0; axis < 3; axis++) begin : axis_range
    assign far[axis] = negative[axis] ? ~(&high[axis] & ~&ones_complement[axis]) : |high[axis];
    assign zero[axis] = ~negative[axis] & ~|high[axis] & ~|ones_complement[axis];
  end

  assign kill = |far | &zero;

  // MAGNITUDE
  always_ff @(posedge stage_clock[3]) begin
    for (int axis = 0; axis < 3; axis++) begin
      magnitude[axis] <= ones_complement[axis] + 15'(negative[axis]);
    end
  end

endmodule
