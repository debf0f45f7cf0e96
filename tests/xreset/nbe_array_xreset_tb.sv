// Four-state reset check of the pair array: no control output is unknown once the resets have acted.
module nbe_array_xreset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nbe_pkg::*;

  // TIMING
  localparam int DRIVE_PS = 100;          // inputs change this long after a rising edge of clk
  localparam int RESET_PS = 300;          // reset pins change off the clock edges
  localparam int RESET_CYCLES = 8;
  localparam int POWER_UP_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 12;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RUN_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ATOM_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TILES = 12'h014;
  localparam logic [11:0] ADDR_LJ = 12'h100;
  localparam logic [11:0] ADDR_LJ14 = 12'h200;
  localparam logic [11:0] ADDR_NBFIX = 12'h800;

  // DESIGN PORTS
  logic                         clk;
  logic                         rst_n;
  logic                         cfg_clk;
  logic                         cfg_rst_n;
  logic                         id_valid;
  logic [ID_BITS-1:0]           id_data;
  logic                         id_ready;
  logic                         ld_valid;
  logic [STORE_BITS-1:0]        ld_data;
  logic                         ld_ready;
  logic                         fo_valid;
  logic [FO_BITS-1:0]           fo_data;
  logic                         fo_ready;
  logic                         axil_awvalid;
  logic                         axil_awready;
  logic [11:0]                  axil_awaddr;
  logic                         axil_wvalid;
  logic                         axil_wready;
  logic [31:0]                  axil_wdata;
  logic [3:0]                   axil_wstrb;
  logic                         axil_bvalid;
  logic                         axil_bready;
  logic [1:0]                   axil_bresp;
  logic                         axil_arvalid;
  logic                         axil_arready;
  logic [11:0]                  axil_araddr;
  logic                         axil_rvalid;
  logic                         axil_rready;
  logic [31:0]                  axil_rdata;
  logic [1:0]                   axil_rresp;
  logic                         scan_en;
  logic                         test_mode;
  logic [ARRAY_SCAN_CHAINS-1:0] scan_in;
  logic [ARRAY_SCAN_CHAINS-1:0] scan_out;

  nbe_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .id_valid     (id_valid),
    .id_data      (id_data),
    .id_ready     (id_ready),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .ld_ready     (ld_ready),
    .fo_valid     (fo_valid),
    .fo_data      (fo_data),
    .fo_ready     (fo_ready),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Both clocks change in one process, so that cfg_clk rises in the same step as clk, as the divider outside the block makes it.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #471ps;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #470ps;
      clk = 1'b0;
    end
  end

  // RESET LEVELS
  // A case file may name other pin levels for the reset window: rst_n first, then cfg_rst_n.
  logic  reset_level [2];
  string case_file;

  initial begin
    reset_level[0] = 1'b0;
    reset_level[1] = 1'b0;
    if ($value$plusargs("case=%s", case_file)) begin
      $readmemh(case_file, reset_level);
      $display("case %s: reset window levels rst_n=%b cfg_rst_n=%b", case_file, reset_level[0], reset_level[1]);
    end
  end

  // OUTPUT CHECK
  // Every output is looked at in the middle of each clk cycle, once the reset of its domain has had an edge to act.
  int   cycle;
  int   checks;
  int   failures;
  int   checked_cycles;
  logic core_armed;
  logic config_armed;

  function automatic void check(input string name, input logic [FO_BITS-1:0] value, input int width);
    logic [FO_BITS-1:0] mask;
    mask = (width == FO_BITS) ? '1 : ((FO_BITS'(1) << width) - 1);
    checks = checks + 1;
    if ($isunknown(value & mask)) begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT) begin
        $display("cycle %0d: %s is unknown (%0h)", cycle, name, value & mask);
      end
    end
  endfunction

  initial begin
    cycle = 0;
    checks = 0;
    failures = 0;
    checked_cycles = 0;
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      if (core_armed) begin
        check("id_ready", FO_BITS'(id_ready), 1);
        check("ld_ready", FO_BITS'(ld_ready), 1);
        check("fo_valid", FO_BITS'(fo_valid), 1);
        check("scan_out", FO_BITS'(scan_out), ARRAY_SCAN_CHAINS);
        if (fo_valid === 1'b1) begin
          check("fo_data", fo_data, FO_BITS);
        end
      end
      if (config_armed) begin
        check("axil_awready", FO_BITS'(axil_awready), 1);
        check("axil_wready", FO_BITS'(axil_wready), 1);
        check("axil_arready", FO_BITS'(axil_arready), 1);
        check("axil_bvalid", FO_BITS'(axil_bvalid), 1);
        check("axil_rvalid", FO_BITS'(axil_rvalid), 1);
        if (axil_bvalid === 1'b1) begin
          check("axil_bresp", FO_BITS'(axil_bresp), 2);
        end
        if (axil_rvalid === 1'b1) begin
          check("axil_rresp", FO_BITS'(axil_rresp), 2);
          check("axil_rdata", FO_BITS'(axil_rdata), 32);
        end
      end
      if (core_armed | config_armed) begin
        checked_cycles = checked_cycles + 1;
      end
      if (cycle > TIMEOUT_CYCLES) begin
        give_up($sformatf("timeout after %0d cycles", cycle));
      end
    end
  end

  // FORCE RECORDS
  int records;

  initial begin
    records = 0;
    forever begin
      @(negedge clk);
      if (fo_valid === 1'b1 && fo_ready === 1'b1) begin
        records = records + 1;
      end
    end
  end

  // A run that can't go on still reports what it checked.
  task automatic give_up(input string reason);
    $display("XRESET FAIL nbe_array: %s, %0d of %0d checks unknown over %0d cycles", reason, failures, checks, checked_cycles);
    $fatal(1, reason);
  endtask

  // PIN TIMING
  task automatic core_drive();
    @(posedge clk);
    #(DRIVE_PS * 1ps);
  endtask

  task automatic core_wait(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      core_drive();
    end
  endtask

  // The sample point of a cfg_clk edge is the middle of the clk cycle before it.
  task automatic config_sample();
    @(negedge clk);
    while (cfg_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic config_drive();
    @(posedge cfg_clk);
    #(DRIVE_PS * 1ps);
  endtask

  // AXI4-LITE MASTER
  // Ready and response channels are bounded, so a lost handshake ends the run as a failure.
  int slverr_count;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_open;
    logic data_open;
    logic address_hit;
    logic data_hit;
    logic response_seen;
    int   waited;
    config_drive();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    address_open = 1'b1;
    data_open = 1'b1;
    waited = 0;
    while (address_open | data_open) begin
      config_sample();
      address_hit = axil_awvalid & (axil_awready === 1'b1);
      data_hit = axil_wvalid & (axil_wready === 1'b1);
      config_drive();
      if (address_hit) begin
        address_open = 1'b0;
        axil_awvalid = 1'b0;
        axil_awaddr = 'x;
      end
      if (data_hit) begin
        data_open = 1'b0;
        axil_wvalid = 1'b0;
        axil_wdata = 'x;
        axil_wstrb = 'x;
      end
      waited = waited + 1;
      if (waited > 200) begin
        give_up($sformatf("write to %h not accepted", address));
      end
    end
    response_seen = 1'b0;
    waited = 0;
    while (!response_seen) begin
      config_sample();
      response_seen = axil_bvalid === 1'b1;
      if (response_seen && axil_bresp !== 2'b00) begin
        slverr_count = slverr_count + 1;
      end
      config_drive();
      waited = waited + 1;
      if (waited > 200) begin
        give_up($sformatf("write to %h not answered", address));
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_hit;
    logic response_seen;
    int   waited;
    config_drive();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    address_hit = 1'b0;
    waited = 0;
    while (!address_hit) begin
      config_sample();
      address_hit = axil_arready === 1'b1;
      config_drive();
      waited = waited + 1;
      if (waited > 200) begin
        give_up($sformatf("read of %h not accepted", address));
      end
    end
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    response_seen = 1'b0;
    waited = 0;
    while (!response_seen) begin
      config_sample();
      response_seen = axil_rvalid === 1'b1;
      data = axil_rdata;
      response = axil_rresp;
      config_drive();
      waited = waited + 1;
      if (waited > 200) begin
        give_up($sformatf("read of %h not answered", address));
      end
    end
    if (response !== 2'b00) begin
      slverr_count = slverr_count + 1;
    end
  endtask

  // STREAMING PORTS
  task automatic load_atom(input logic [STORE_BITS-1:0] word);
    logic hit;
    int   waited;
    core_drive();
    ld_valid = 1'b1;
    ld_data = word;
    hit = 1'b0;
    waited = 0;
    while (!hit) begin
      @(negedge clk);
      hit = ld_ready === 1'b1;
      core_drive();
      waited = waited + 1;
      if (waited > 200) begin
        give_up("atom load not accepted");
      end
    end
    ld_valid = 1'b0;
    ld_data = 'x;
  endtask

  task automatic send_id(input logic [ID_BITS-1:0] word);
    logic hit;
    int   waited;
    id_valid = 1'b1;
    id_data = word;
    hit = 1'b0;
    waited = 0;
    while (!hit) begin
      @(negedge clk);
      hit = id_ready === 1'b1;
      core_drive();
      waited = waited + 1;
      if (waited > 400) begin
        give_up("ID word not accepted");
      end
    end
    id_valid = 1'b0;
    id_data = 'x;
  endtask

  // ATOMS
  // Atom k sits on a line along x, 0.12 nm apart, with alternating charge and type 0.
  function automatic logic [STORE_BITS-1:0] atom_word(input int k);
    logic [STORE_BITS-1:0] word;
    word = '0;
    word[BC_X +: POS_BITS] = POS_BITS'(8192 + 1966 * k);
    word[BC_Y +: POS_BITS] = POS_BITS'(16384 + 300 * (k % 3));
    word[BC_Z +: POS_BITS] = POS_BITS'(16384);
    word[BC_CHARGE +: CHARGE_BITS] = (k % 2 == 0) ? CHARGE_BITS'(104858) : -CHARGE_BITS'(104858);
    word[BC_TYPE +: TYPE_BITS] = '0;
    word[BC_INDEX +: ATOM_INDEX_BITS] = ATOM_INDEX_BITS'(k);
    return word;
  endfunction

  // RESET PINS
  task automatic reset_window(input logic core_pin, input logic config_pin);
    @(posedge clk);
    #(RESET_PS * 1ps);
    if (core_pin) begin
      rst_n = reset_level[0];
    end
    if (config_pin) begin
      cfg_rst_n = reset_level[1];
    end
    // Assertions in the RTL fail on unknown operands before the first window, so the log marks where it opens.
    $display("cycle %0d: reset window opens, rst_n %b, cfg_rst_n %b", cycle, rst_n, cfg_rst_n);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(RESET_PS * 1ps);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_run_end();
    logic [31:0] status;
    logic [1:0]  response;
    int          waited;
    status = 32'd1;
    waited = 0;
    while (status[0] !== 1'b0) begin
      axi_read(ADDR_STATUS, status, response);
      waited = waited + 1;
      if (waited > 500) begin
        give_up("run did not end");
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    core_armed = 1'b0;
    config_armed = 1'b0;
    slverr_count = 0;

    // Power up with every flop and memory unknown, pins idle and data pins unknown.
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    id_valid = 1'b0;
    id_data = 'x;
    ld_valid = 1'b0;
    ld_data = 'x;
    fo_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = 'x;
    axil_wvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b1;
    repeat (POWER_UP_CYCLES) begin
      @(posedge clk);
    end

    // Both resets are asserted between edges. The checks start after the first edge of each clock inside the window.
    fork
      reset_window(1'b1, 1'b1);
      begin
        @(posedge clk);
        @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        @(posedge clk);
        @(posedge cfg_clk);
        config_armed = 1'b1;
      end
    join
    $display("cycle %0d: resets released", cycle);
    core_wait(4);

    // Registers and tables.
    axi_read(ADDR_ID, data, response);
    axi_read(ADDR_TILES, data, response);
    axi_write(12'h020, 32'd49152);
    axi_write(12'h024, 32'd49152);
    axi_write(12'h028, 32'd49152);
    axi_write(12'h02C, 32'd6039798);
    axi_write(12'h030, 32'd4194304);
    axi_write(12'h034, 32'd54613);
    axi_write(12'h038, 32'd45511);
    axi_write(12'h03C, 32'd98533);
    axi_write(12'h040, 32'd103462);
    axi_write(12'h044, 32'd569078);
    axi_write(12'h048, 32'd569078);
    axi_write(ADDR_LJ, {4'd0, 14'd2590, 14'd2785});
    axi_write(ADDR_LJ14, {4'd0, 14'd2048, 14'd2785});
    for (int e = 0; e < NBFIX_ENTRIES; e++) begin
      axi_write(ADDR_NBFIX + 12'(4 * e), 32'd0);
    end
    axi_read(ADDR_LJ, data, response);
    axi_read(ADDR_NBFIX + 12'd4, data, response);
    axi_read(12'h0FC, data, response);
    axi_write(ADDR_ATOM_COUNT, 32'(N_TILES));
    axi_read(ADDR_ATOM_COUNT, data, response);

    // Atom loads.
    for (int k = 0; k < N_TILES; k++) begin
      load_atom(atom_word(k));
    end
    $display("cycle %0d: %0d atoms loaded", cycle, N_TILES);

    // One run of one group: every member streamed, the last word ends the group and the frame.
    axi_write(ADDR_CTRL, 32'd1);
    for (int k = 0; k < N_TILES; k++) begin
      send_id((k == N_TILES - 1) ? ID_BITS'((3 << ID_EOG) | k) : ID_BITS'(k));
    end
    wait_run_end();
    axi_read(ADDR_RUN_COUNT, data, response);
    $display("cycle %0d: run ended, %0d force records, RUN_COUNT %0d", cycle, records, data);

    // A second run is aborted by a core reset alone, with the force port held back.
    fo_ready = 1'b0;
    axi_write(ADDR_CTRL, 32'd1);
    for (int k = 0; k < 6; k++) begin
      send_id(ID_BITS'(k));
    end
    core_wait(20);
    reset_window(1'b1, 1'b0);
    fo_ready = 1'b1;
    axi_read(ADDR_STATUS, data, response);
    axi_read(ADDR_LJ14, data, response);
    core_wait(4);
    axi_read(ADDR_STATUS, data, response);
    axi_read(ADDR_RUN_COUNT, data, response);
    $display("cycle %0d: core reset alone done, RUN_COUNT %0d", cycle, data);

    // A configuration reset alone, then accesses and loads again.
    reset_window(1'b0, 1'b1);
    axi_read(ADDR_ID, data, response);
    axi_write(ADDR_ATOM_COUNT, 32'd2);
    load_atom(atom_word(0));
    load_atom(atom_word(1));
    axi_read(ADDR_ATOM_COUNT, data, response);
    core_wait(8);
    $display("cycle %0d: configuration reset alone done, %0d error responses in all", cycle, slverr_count);

    if (failures == 0) begin
      $display("XRESET PASS nbe_array: %0d cycles checked, %0d checks, %0d force records", checked_cycles, checks, records);
      $finish(0);
    end else begin
      give_up("unknown outputs");
    end
  end

endmodule
