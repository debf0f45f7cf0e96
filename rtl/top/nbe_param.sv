// Parameter tables addressed by the type of the atom just read.
module nbe_param
  import nbe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  stall,
  input  logic                                  scan_en,
  input  logic                                  run,
  input  logic                                  preload_lookup,   // LJ rows for the preload

  // STORE STAGE
  input  logic                                  store_valid,
  input  logic                                  store_swap,
  input  logic                                  store_tag,
  input  logic                                  store_end,
  input  logic                                  store_member,
  input  logic [STORE_USED_BITS-1:0]            store_word,

  // PARAMETER STAGE
  output logic                                  slot_valid,
  output logic                                  slot_swap,
  output logic                                  slot_tag,
  output logic                                  slot_end,
  output logic                                  slot_member,
  output logic [STORE_USED_BITS-1:0]            slot_atom,
  output logic [LJ_BITS-1:0]                    lj,
  output logic [LJ_BITS-1:0]                    lj14,
  output logic [NBFIX_ENTRIES*NBFIX_BITS-1:0]   nbfix,

  // TABLE ACCESS
  input  logic                                  table_request,
  input  logic                                  table_write,
  input  logic [11:0]                           table_address,
  input  logic [31:0]                           table_write_data,
  output logic                                  table_acknowledge,
  output logic [31:0]                           table_read_data,
  output logic                                  table_busy
);

  localparam int ROW_BITS = 256;

  logic [TYPE_BITS-1:0]   store_type;
  logic [TYPE_BITS-1:0]   slot_type;
  logic [TYPE_BITS-1:0]   table_type;
  logic [TYPE_BITS-1:0]   held_type;
  logic [TYPE_BITS-1:0]   lj_type;
  logic [TYPE_BITS-1:0]   nbfix_type;
  logic                   atom_clock;
  logic [ROW_BITS-1:0]    nbfix_row;
  logic [ROW_BITS-1:0]    nbfix_write_row;
  logic                   lj_window;
  logic                   lj14_window;
  logic                   nbfix_window;
  logic [2:0]             nbfix_entry;
  logic                   access;
  logic                   second;
  logic                   read_capture;
  logic                   read_clock;
  logic [31:0]            read_value;

  // PARAMETER STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_swap <= 1'b0;
      slot_tag <= 1'b0;
      slot_end <= 1'b0;
      slot_member <= 1'b0;
    end else if (~stall) begin
      slot_valid <= store_valid;
      slot_swap <= store_swap;
      slot_tag <= store_tag;
      slot_end <= store_end;
      slot_member <= store_member;
    end
  end

  nbe_clock_gate u_atom_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (atom_clock)
  );

  always_ff @(posedge atom_clock) begin
    slot_atom <= store_word;
  end

  // TABLE ADDRESSES
  // A stalled stream re-reads the type of its parameter stage, and the preload and
  // replay take the LJ tables alone, so every table output holds across a stall.
  assign store_type = store_word[BC_TYPE +: TYPE_BITS];
  assign slot_type = slot_atom[BC_TYPE +: TYPE_BITS];
  assign table_type = nbfix_window ? table_address[10:5] : table_address[7:2];
  assign held_type = run ? slot_type : table_type;
  assign lj_type = (run & (~stall | preload_lookup)) ? store_type : held_type;
  assign nbfix_type = (run & ~stall) ? store_type : held_type;

  // TABLES
  nbe_sram_64x28 u_lj (
    .clk          (clk),
    .address      (lj_type),
    .write_enable (access & table_write & lj_window),
    .write_data   (table_write_data[LJ_BITS-1:0]),
    .read_data    (lj)
  );

  nbe_sram_64x28 u_lj14 (
    .clk          (clk),
    .address      (lj_type),
    .write_enable (access & table_write & lj14_window),
    .write_data   (table_write_data[LJ_BITS-1:0]),
    .read_data    (lj14)
  );

  nbe_sram_64x256 u_nbfix (
    .clk          (clk),
    .address      (nbfix_type),
    .write_enable (second & table_write),
    .write_data   (nbfix_write_row),
    .read_data    (nbfix_row)
  );

  assign nbfix = nbfix_row[NBFIX_ENTRIES*NBFIX_BITS-1:0];

  // TABLE ACCESS
  // A table access reads in its first cycle. An NBFIX write puts the row back in
  // its second cycle with one entry replaced. An LJ write needs one cycle.
  assign lj_window = table_address[11:8] == 4'h1;
  assign lj14_window = table_address[11:8] == 4'h2;
  assign nbfix_window = table_address[11];
  assign nbfix_entry = table_address[4:2];
  assign table_busy = table_request | table_acknowledge;

  // The entry is replaced at fixed positions. Yosys turns a part-select written at a variable
  // position into a shift by a negative amount, and Verilator misreads that shift in Yosys's Verilog.
  always_comb begin
    nbfix_write_row = nbfix_row;
    for (int slot = 0; slot < NBFIX_ENTRIES; slot++) begin
      if (nbfix_entry == 3'(slot)) begin
        nbfix_write_row[NBFIX_BITS*slot +: NBFIX_BITS] = table_write_data[NBFIX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      second <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      access <= table_request & ~access & ~second & ~table_acknowledge;
      second <= access & (~table_write | nbfix_window);
      if (second | (access & table_write & ~nbfix_window)) begin
        table_acknowledge <= 1'b1;
      end else if (~table_request) begin
        table_acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  always_comb begin
    if (nbfix_window) begin
      read_value = 32'(nbfix_row[NBFIX_BITS*nbfix_entry +: NBFIX_BITS]);
    end else if (lj14_window) begin
      read_value = 32'(lj14);
    end else begin
      read_value = 32'(lj);
    end
  end

  assign read_capture = second & ~table_write;

  nbe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    table_read_data <= read_value;
  end

endmodule
