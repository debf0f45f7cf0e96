// Neighbor-list ID input with its skid buffer.
module nbe_id_in
  import nbe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       stall,
  input  logic                       scan_en,
  input  logic                       start,         // run taken, the frame opens
  input  logic                       inject,        // start swap into the ID register

  // ID PINS
  input  logic                       id_valid,
  input  logic [ID_BITS-1:0]         id_data,
  output logic                       id_ready,

  // ID REGISTER
  output logic                       slot_valid,
  output logic                       slot_swap,
  output logic                       slot_tag,
  output logic                       slot_end,
  output logic                       slot_member,      // of the word in the ID register
  output logic [ATOM_INDEX_BITS-1:0] slot_index
);

  localparam int BASE_BITS = ATOM_INDEX_BITS + 1;

  logic                       head_full;
  logic                       tail_full;
  logic [ID_BITS-1:0]         head_word;
  logic [ID_BITS-1:0]         tail_word;
  logic                       frame_open;
  logic                       push;
  logic                       advance;
  logic                       take_head;
  logic                       take_pin;
  logic                       taken;
  logic                       fill;
  logic                       head_load;
  logic                       tail_load;
  logic                       head_full_next;
  logic                       tail_full_next;
  logic                       frame_open_next;
  logic [ID_BITS-1:0]         head_source;
  logic [ID_BITS-1:0]         next_word;
  logic                       head_clock;
  logic                       tail_clock;
  logic                       index_clock;
  logic [BASE_BITS-1:0]       group_base;
  logic [BASE_BITS:0]         group_offset;
  logic                       next_pair;
  logic                       next_end_group;
  logic                       next_end_frame;

  // SKID BUFFER
  // A word goes straight into the ID register when the buffer is empty and the
  // register advances. Otherwise it waits in the buffer.
  assign push = id_valid & id_ready;
  assign advance = ~stall & ~inject;
  assign take_head = advance & head_full;
  assign take_pin = advance & ~head_full & push;
  assign taken = take_head | take_pin;
  assign fill = push & ~take_pin;

  // The tail fills only while the head is held, so a pop never meets a fill of a full tail.
  always_comb begin
    head_full_next = head_full;
    tail_full_next = tail_full;
    head_load = 1'b0;
    tail_load = 1'b0;
    if (take_head) begin
      head_full_next = tail_full | fill;
      tail_full_next = 1'b0;
      head_load = tail_full | fill;
    end else if (fill) begin
      if (head_full) begin
        tail_full_next = 1'b1;
        tail_load = 1'b1;
      end else begin
        head_full_next = 1'b1;
        head_load = 1'b1;
      end
    end
  end

  assign head_source = (take_head & tail_full) ? tail_word : id_data;
  assign frame_open_next = start | (frame_open & ~(push & id_data[ID_EOF]));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
      frame_open <= 1'b0;
      id_ready <= 1'b0;
    end else begin
      head_full <= head_full_next;
      tail_full <= tail_full_next;
      frame_open <= frame_open_next;
      id_ready <= frame_open_next & ~(head_full_next & tail_full_next);
    end
  end

  nbe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  nbe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= head_source;
  end

  always_ff @(posedge tail_clock) begin
    tail_word <= id_data;
  end

  // DECODE
  assign next_word = head_full ? head_word : id_data;
  assign next_pair = ~next_word[ID_EMPTY];
  assign next_end_frame = next_word[ID_EOF];
  assign next_end_group = next_word[ID_EOG] | next_end_frame;

  // ID REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_swap <= 1'b0;
      slot_tag <= 1'b0;
      slot_end <= 1'b0;
    end else if (~stall) begin
      slot_valid <= taken & next_pair;
      slot_swap <= inject | (taken & next_end_group);
      slot_tag <= taken & next_end_group;
      slot_end <= taken & next_end_frame;
    end
  end

  nbe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clock (index_clock)
  );

  always_ff @(posedge index_clock) begin
    slot_index <= next_word[ATOM_INDEX_BITS-1:0];
  end

  // GROUP MEMBERSHIP
  // The base moves on when an end-of-group word leaves the ID register, and stops
  // at 1,024 and above, where no index can belong to the group.
  assign group_offset = {2'b00, slot_index} - {1'b0, group_base};
  assign slot_member = group_offset < (BASE_BITS + 1)'(N_TILES);

  always_ff @(posedge clk) begin
    if (start) begin
      group_base <= '0;
    end else if (~stall & slot_tag & ~group_base[BASE_BITS-1]) begin
      group_base <= group_base + BASE_BITS'(N_TILES);
    end
  end

endmodule
