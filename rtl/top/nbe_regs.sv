// Registers and table windows on the configuration clock.
module nbe_regs
  import nbe_pkg::*;
(
  input  logic                       cfg_clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       core_in_reset,   // core reset, registered on clk

  // REGISTER ACCESS
  input  logic                       write_request,
  input  logic [11:0]                write_address,
  input  logic [31:0]                write_data,
  input  logic [3:0]                 write_strobe,
  output logic                       write_done,
  output logic                       write_error,
  input  logic                       read_request,
  input  logic [11:0]                read_address,
  output logic                       read_done,
  output logic [31:0]                read_data,
  output logic                       read_error,

  // CORE SIDE
  output logic                       run_request,
  input  logic                       run_done,
  output logic                       table_request,
  output logic                       table_write,
  output logic [11:0]                table_address,
  output logic [31:0]                table_write_data,
  input  logic                       table_acknowledge,
  input  logic [31:0]                table_read_data,
  output logic [CFG_BITS-1:0]        config_record,
  output logic [ATOM_INDEX_BITS:0]   atom_count
);

  localparam int CONFIGS = 11;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RUN_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_ATOM_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_TILES = 12'h014;

  // Address, width and record position of each configuration register, the last first.
  localparam logic [CONFIGS*12-1:0] CONFIG_ADDRESS = {
    12'h048, 12'h044, 12'h040, 12'h03C, 12'h038, 12'h034,
    12'h030, 12'h02C, 12'h028, 12'h024, 12'h020
  };
  localparam logic [CONFIGS*8-1:0] CONFIG_WIDTH = {
    8'd20, 8'd20, 8'd20, 8'd20, 8'd18, 8'd18, 8'd24, 8'd24, 8'd20, 8'd20, 8'd20
  };
  localparam logic [CONFIGS*8-1:0] CONFIG_POSITION = {
    8'(CFG_KC14), 8'(CFG_KC), 8'(CFG_KR), 8'(CFG_K12), 8'(CFG_INV_ROFF2), 8'(CFG_INV_ROFF),
    8'(CFG_RON2), 8'(CFG_RC2), 8'(CFG_BOX_Z), 8'(CFG_BOX_Y), 8'(CFG_BOX_X)
  };

  logic [15:0]        run_count;
  logic [31:0]        config_read [CONFIGS];
  logic               config_write;
  logic               write_table;
  logic               write_config;
  logic               write_count;
  logic               write_ctrl;
  logic               write_full;
  logic               write_local_error;
  logic               write_start;
  logic               read_table;
  logic               read_local;
  logic [31:0]        read_local_data;
  logic               table_blocked;
  logic               table_idle;
  logic               table_answer;
  logic               read_in_flight;
  logic               write_in_flight;
  logic               issue_read;
  logic               issue_write;
  logic               table_issue;
  logic               table_clock;

  // DECODE
  function automatic logic is_table(logic [11:0] address);
    return (address[1:0] == 2'b00) & ((address[11:8] == 4'h1) | (address[11:8] == 4'h2) | address[11]);
  endfunction

  function automatic logic is_config(logic [11:0] address);
    logic found;
    found = 1'b0;
    for (int c = 0; c < CONFIGS; c++) begin
      found = found | (address == CONFIG_ADDRESS[12*c +: 12]);
    end
    return found;
  endfunction

  // A run holds the configuration and the tables. A core in reset answers no table access.
  assign table_blocked = run_request | core_in_reset;
  assign table_idle = ~table_request & ~table_acknowledge;
  assign table_answer = table_acknowledge | core_in_reset;
  assign read_in_flight = table_request & ~table_write;
  assign write_in_flight = table_request & table_write;

  // WRITES
  assign write_full = write_strobe == 4'hF;
  assign write_table = is_table(write_address);
  assign write_config = is_config(write_address);
  assign write_count = write_address == ADDRESS_ATOM_COUNT;
  assign write_ctrl = write_address == ADDRESS_CTRL;
  assign write_start = write_request & write_full & write_ctrl & write_data[0] & ~table_blocked;

  always_comb begin
    if (write_config | write_count) begin
      write_local_error = ~write_full | run_request;
    end else if (write_ctrl) begin
      write_local_error = ~write_full | (write_data[0] & table_blocked);
    end else begin
      write_local_error = 1'b1;
    end
  end

  // A table write waits for the table port and, within a cycle, gives way to a table read.
  always_comb begin
    if (write_table & write_full) begin
      write_done = write_request & (write_in_flight ? table_answer : table_blocked);
      write_error = write_in_flight ? core_in_reset : table_blocked;
    end else begin
      write_done = write_request;
      write_error = write_local_error;
    end
  end

  // CONFIGURATION REGISTERS
  assign config_write = write_request & write_full & ~run_request;

  for (genvar c = 0; c < CONFIGS; c++) begin : g_config
    localparam int WIDTH = CONFIG_WIDTH[8*c +: 8];
    localparam int POSITION = CONFIG_POSITION[8*c +: 8];

    logic [WIDTH-1:0] value;

    always_ff @(posedge cfg_clk) begin
      if (reset) begin
        value <= '0;
      end else if (config_write & (write_address == CONFIG_ADDRESS[12*c +: 12])) begin
        value <= write_data[WIDTH-1:0];
      end
    end

    assign config_record[POSITION +: WIDTH] = value;
    assign config_read[c] = 32'(value);
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      atom_count <= '0;
    end else if (config_write & write_count) begin
      atom_count <= write_data[ATOM_INDEX_BITS:0];
    end
  end

  // RUN CONTROL
  // A run that has ended counts even when a core reset follows at once; a core reset
  // before its end aborts it, and it does not count.
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      run_request <= 1'b0;
      run_count <= '0;
    end else if (run_request & run_done) begin
      run_request <= 1'b0;
      run_count <= run_count + 1'b1;
    end else if (core_in_reset) begin
      run_request <= 1'b0;
    end else if (write_start) begin
      run_request <= 1'b1;
    end
  end

  // READS
  assign read_table = is_table(read_address);

  always_comb begin
    read_local = 1'b1;
    read_local_data = '0;
    if (read_address == ADDRESS_ID) begin
      read_local_data = BLOCK_ID;
    end else if (read_address == ADDRESS_STATUS) begin
      read_local_data = {30'd0, core_in_reset, run_request};
    end else if (read_address == ADDRESS_RUN_COUNT) begin
      read_local_data = {16'd0, run_count};
    end else if (read_address == ADDRESS_ATOM_COUNT) begin
      read_local_data = 32'(atom_count);
    end else if (read_address == ADDRESS_TILES) begin
      read_local_data = 32'(N_TILES);
    end else begin
      read_local = 1'b0;
      for (int c = 0; c < CONFIGS; c++) begin
        if (read_address == CONFIG_ADDRESS[12*c +: 12]) begin
          read_local = 1'b1;
          read_local_data = config_read[c];
        end
      end
    end
  end

  always_comb begin
    if (read_table) begin
      read_done = read_request & (read_in_flight ? table_answer : table_blocked);
      read_error = read_in_flight ? core_in_reset : table_blocked;
      read_data = (read_in_flight & ~core_in_reset) ? table_read_data : '0;
    end else begin
      read_done = read_request;
      read_error = ~read_local;
      read_data = read_local_data;
    end
  end

  // TABLE PORT
  // Levels both ways: the request holds until the acknowledge is seen, and the next
  // request waits for the acknowledge to fall. A read goes first when both arrive.
  assign issue_read = read_request & read_table & ~table_blocked & table_idle;
  assign issue_write = write_request & write_table & write_full & ~table_blocked & table_idle & ~(read_request & read_table);
  assign table_issue = issue_read | issue_write;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      table_request <= 1'b0;
    end else if (table_issue) begin
      table_request <= 1'b1;
    end else if (table_answer) begin
      table_request <= 1'b0;
    end
  end

  nbe_clock_gate u_table_gate (
    .clk         (cfg_clk),
    .enable      (table_issue),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_write <= ~issue_read;
    table_address <= issue_read ? read_address : write_address;
    table_write_data <= write_data;
  end

endmodule
