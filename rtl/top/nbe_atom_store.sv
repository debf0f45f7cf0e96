// Atom store of four 256x256 banks.
module nbe_atom_store
  import nbe_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       stall,
  input  logic                       scan_en,

  // ATOM LOAD PINS
  input  logic                       ld_valid,
  input  logic [STORE_BITS-1:0]      ld_data,
  output logic                       ld_ready,
  input  logic                       load_open,     // ld_ready of the next cycle

  // ID REGISTER
  input  logic                       id_valid,
  input  logic                       id_swap,
  input  logic                       id_tag,
  input  logic                       id_end,
  input  logic                       id_member,
  input  logic [ATOM_INDEX_BITS-1:0] id_index,

  // PRELOAD READ
  input  logic                       preload_read,
  input  logic [ATOM_INDEX_BITS-1:0] preload_index,

  // STORE STAGE
  output logic                       slot_valid,
  output logic                       slot_swap,
  output logic                       slot_tag,
  output logic                       slot_end,
  output logic                       slot_member,
  output logic [STORE_USED_BITS-1:0] store_word      // atom read in the previous cycle
);

  localparam int BANKS = 4;

  logic                       load_valid;
  logic [STORE_BITS-1:0]      load_word;
  logic                       load_clock;
  logic                       accept;
  logic [ATOM_INDEX_BITS-1:0] load_index;
  logic [ATOM_INDEX_BITS-1:0] slot_index;
  logic                       slot_clock;
  logic [ATOM_INDEX_BITS-1:0] read_index;
  logic [1:0]                 read_bank;
  logic [STORE_BITS-1:0]      bank_data [BANKS];

  // LOAD REGISTER
  assign accept = ld_valid & ld_ready;
  assign load_index = load_word[BC_INDEX +: ATOM_INDEX_BITS];

  // A word taken at the first edge of a reset is still written, since ld_ready was
  // high for that transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= load_open;
    end
    load_valid <= accept;
  end

  nbe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_word <= ld_data;
  end

  // READ ADDRESS
  // A stalled stream re-reads the atom its store stage shows, so the bank outputs hold.
  always_comb begin
    if (load_valid) begin
      read_index = load_index;
    end else if (preload_read) begin
      read_index = preload_index;
    end else if (stall) begin
      read_index = slot_index;
    end else begin
      read_index = id_index;
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    nbe_sram_256x256 u_bank (
      .clk          (clk),
      .address      (read_index[7:0]),
      .write_enable (load_valid & (load_index[9:8] == 2'(b))),
      .write_data   (load_word),
      .read_data    (bank_data[b])
    );
  end

  // The bank select follows every read, as the bank outputs do.
  always_ff @(posedge clk) begin
    read_bank <= read_index[9:8];
  end

  // Bits above the mask are zero in every store word.
  assign store_word = bank_data[read_bank][STORE_USED_BITS-1:0];

  // STORE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_swap <= 1'b0;
      slot_tag <= 1'b0;
      slot_end <= 1'b0;
      slot_member <= 1'b0;
    end else if (~stall) begin
      slot_valid <= id_valid;
      slot_swap <= id_swap;
      slot_tag <= id_tag;
      slot_end <= id_end;
      slot_member <= id_member;
    end
  end

  nbe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_index <= id_index;
  end

endmodule
