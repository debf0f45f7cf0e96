// Force output FIFO fed by the adder tree and the stationary drain.
module nbe_force_out
  import nbe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             stall,
  input  logic                             scan_en,

  // REDUCED RECORD
  input  logic                             record_valid,
  input  logic [ATOM_INDEX_BITS-1:0]       record_index,
  input  logic [PF_BITS-1:0]               record_force,

  // STATIONARY DRAIN
  input  logic [N_TILES-1:0]               sf_valid,
  input  logic [N_TILES-1:0][PF_BITS-1:0]  sf_data,
  input  logic [N_TILES-1:0]               sf_ready,
  input  logic [ATOM_INDEX_BITS-1:0]       pull_index,

  // FORCE PINS
  output logic                             fo_valid,
  output logic [FO_BITS-1:0]               fo_data,
  input  logic                             fo_ready,

  // FLOW CONTROL
  output logic                             fifo_full,
  output logic                             drain_room,
  output logic                             idle
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int KIND = RECORD_BITS - 1;

  logic                       drain_valid;
  logic [PF_BITS-1:0]         drain_force;
  logic [ATOM_INDEX_BITS-1:0] drain_index;
  logic                       drain_clock;
  logic                       pull;
  logic                       pulled_valid;
  logic [PF_BITS-1:0]         pulled_force;
  logic [RECORD_BITS-1:0]     reduced_record;
  logic [RECORD_BITS-1:0]     stationary_record;
  logic                       reduced_write;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    second_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      count_written;
  logic                       take;
  logic                       fifo_hold;
  logic [RECORD_BITS-1:0]     entry [FIFO_DEPTH];
  logic [RECORD_BITS-1:0]     head;
  logic [FO_BITS-1:0]         output_word;
  logic                       output_clock;

  // DRAIN REGISTER
  assign pull = |sf_ready;

  always_comb begin
    pulled_valid = 1'b0;
    pulled_force = '0;
    for (int k = 0; k < N_TILES; k++) begin
      pulled_valid = pulled_valid | (sf_ready[k] & sf_valid[k]);
      pulled_force = pulled_force | (sf_data[k] & {PF_BITS{sf_ready[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= pulled_valid;
    end
  end

  nbe_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (pull),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_force <= pulled_force;
    drain_index <= pull_index;
  end

  // FIFO WRITE PORTS
  // The tree writes only in unstalled cycles, ahead of the drain record of the same cycle.
  assign reduced_write = record_valid & ~stall;
  assign reduced_record = {1'b0, record_index, record_force};
  assign stationary_record = {1'b1, drain_index, drain_force};
  assign second_pointer = write_pointer + POINTER_BITS'(reduced_write);

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                   first_here;
    logic                   second_here;
    logic                   entry_clock;
    logic [RECORD_BITS-1:0] value;

    assign first_here = reduced_write & (write_pointer == POINTER_BITS'(e));
    assign second_here = drain_valid & (second_pointer == POINTER_BITS'(e));

    nbe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_here | second_here),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= first_here ? reduced_record : stationary_record;
    end

    assign entry[e] = value;
  end

  // OCCUPANCY
  // A pull is issued a cycle before its record reaches the drain register, so the
  // room test counts this cycle's writes. Unstalled, the room stays small to keep
  // reduced records within their latency. Stalled, it reaches below the threshold.
  assign take = (count != '0) & (~fo_valid | fo_ready);
  assign count_written = count + COUNT_BITS'(reduced_write) + COUNT_BITS'(drain_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(reduced_write) + POINTER_BITS'(drain_valid);
      read_pointer <= read_pointer + POINTER_BITS'(take);
      count <= count_written - COUNT_BITS'(take);
    end
  end

  // The FIFO cause rises whenever the count is above the unstalled drain room plus one,
  // whether fo_ready or the stalled drain room left it there, and once raised it holds
  // until the count is down to the unstalled drain room, so that a dense stream never
  // keeps more than DRAIN_ROOM records queued ahead of every later reduced record.
  // The cause thus rises below FIFO_THRESHOLD, the highest count at which the FIFO's
  // depth allows it to rise, so the FIFO never overflows.
  assign fifo_full = (count > COUNT_BITS'(DRAIN_ROOM + 1)) | (fifo_hold & (count > COUNT_BITS'(DRAIN_ROOM)));

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_hold <= 1'b0;
    end else begin
      fifo_hold <= fifo_full;
    end
  end

  assign drain_room = count_written <= (stall ? COUNT_BITS'(STALL_DRAIN_ROOM) : COUNT_BITS'(DRAIN_ROOM));

  // OUTPUT REGISTER
  assign head = entry[read_pointer];

  always_comb begin
    output_word = '0;
    output_word[PF_BITS-1:0] = head[PF_BITS-1:0];
    output_word[FO_INDEX +: ATOM_INDEX_BITS] = head[PF_BITS +: ATOM_INDEX_BITS];
    output_word[FO_KIND] = head[KIND];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fo_valid <= 1'b0;
    end else if (take) begin
      fo_valid <= 1'b1;
    end else if (fo_ready) begin
      fo_valid <= 1'b0;
    end
  end

  nbe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fo_data <= output_word;
  end

  assign idle = ~drain_valid & (count == '0) & ~fo_valid;

  // The threshold leaves room for every record in flight.
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (count <= COUNT_BITS'(FIFO_DEPTH));
    end
  end

endmodule
