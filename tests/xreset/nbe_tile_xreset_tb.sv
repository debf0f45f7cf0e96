// Four-state reset check of the pair tile: no control output is unknown once the reset has acted.
module nbe_tile_xreset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nbe_pkg::*;

  // TIMING
  localparam int DRIVE_PS = 100;
  localparam int POWER_UP_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int REPORT_LIMIT = 12;

  // DESIGN PORTS
  logic                        clk;
  logic                        rst_n;
  logic                        stall;
  logic                        bc_valid;
  logic                        bc_swap;
  logic                        bc_member;
  logic                        bc_cfg;
  logic                        bc_load;
  logic [BC_BITS-1:0]          bc_data;
  logic                        pf_valid;
  logic [PF_BITS-1:0]          pf_data;
  logic                        sf_valid;
  logic [PF_BITS-1:0]          sf_data;
  logic                        sf_ready;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  nbe_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_member (bc_member),
    .bc_cfg    (bc_cfg),
    .bc_load   (bc_load),
    .bc_data   (bc_data),
    .pf_valid  (pf_valid),
    .pf_data   (pf_data),
    .sf_valid  (sf_valid),
    .sf_data   (sf_data),
    .sf_ready  (sf_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #471ps;
      clk = 1'b1;
      #470ps;
      clk = 1'b0;
    end
  end

  // RESET LEVEL
  // A case file may name another level of rst_n for the reset window, in its first entry.
  logic  reset_level [2];
  string case_file;

  initial begin
    reset_level[0] = 1'b0;
    reset_level[1] = 1'b0;
    if ($value$plusargs("case=%s", case_file)) begin
      $readmemh(case_file, reset_level);
      $display("case %s: reset window level rst_n=%b", case_file, reset_level[0]);
    end
  end

  // OUTPUT CHECK
  int   cycle;
  int   checks;
  int   failures;
  int   checked_cycles;
  int   pair_outputs;
  int   stationary_outputs;
  int   nonzero_outputs;
  logic armed;

  function automatic void check(input string name, input logic [PF_BITS-1:0] value, input int width);
    logic [PF_BITS-1:0] mask;
    mask = (width == PF_BITS) ? '1 : ((PF_BITS'(1) << width) - 1);
    checks = checks + 1;
    if ($isunknown(value & mask)) begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT) begin
        $display("cycle %0d: %s is unknown (%0h)", cycle, name, value & mask);
      end
    end
  endfunction

  task automatic give_up(input string reason);
    $display("XRESET FAIL nbe_tile: %s, %0d of %0d checks unknown over %0d cycles", reason, failures, checks, checked_cycles);
    $fatal(1, reason);
  endtask

  initial begin
    cycle = 0;
    checks = 0;
    failures = 0;
    checked_cycles = 0;
    pair_outputs = 0;
    stationary_outputs = 0;
    nonzero_outputs = 0;
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      if (armed) begin
        checked_cycles = checked_cycles + 1;
        check("pf_valid", PF_BITS'(pf_valid), 1);
        check("sf_valid", PF_BITS'(sf_valid), 1);
        check("scan_out", PF_BITS'(scan_out), TILE_SCAN_CHAINS);
        if (pf_valid === 1'b1) begin
          check("pf_data", pf_data, PF_BITS);
          pair_outputs = pair_outputs + 1;
          if (pf_data !== '0) begin
            nonzero_outputs = nonzero_outputs + 1;
          end
        end
        if (sf_valid === 1'b1) begin
          check("sf_data", sf_data, PF_BITS);
        end
        if (sf_valid === 1'b1 && sf_ready === 1'b1) begin
          stationary_outputs = stationary_outputs + 1;
        end
      end
      if (cycle > TIMEOUT_CYCLES) begin
        give_up($sformatf("timeout after %0d cycles", cycle));
      end
    end
  end

  // PIN TIMING
  task automatic drive();
    @(posedge clk);
    #(DRIVE_PS * 1ps);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive();
      bc_valid = 1'b0;
      bc_swap = 1'b0;
      bc_member = 1'b0;
      bc_cfg = 1'b0;
      bc_load = 1'b0;
      bc_data = 'x;
    end
  endtask

  // RECORDS
  // Positions are in 2^-14 nm, near the middle of a 3 nm box.
  localparam logic [POS_BITS-1:0] CENTRE = POS_BITS'(24576);
  localparam logic [LJ_BITS-1:0] LJ_NORMAL = {14'd2590, 14'd2785};
  localparam logic [LJ_BITS-1:0] LJ_14 = {14'd2048, 14'd2785};

  function automatic logic [BC_BITS-1:0] config_record();
    logic [BC_BITS-1:0] record;
    record = 'x;
    record[CFG_BOX_X +: 20] = 20'd49152;
    record[CFG_BOX_Y +: 20] = 20'd49152;
    record[CFG_BOX_Z +: 20] = 20'd49152;
    record[CFG_RC2 +: 24] = 24'd6039798;
    record[CFG_RON2 +: 24] = 24'd4194304;
    record[CFG_INV_ROFF +: 18] = 18'd54613;
    record[CFG_INV_ROFF2 +: 18] = 18'd45511;
    record[CFG_K12 +: 20] = 20'd98533;
    record[CFG_KR +: 20] = 20'd103462;
    record[CFG_KC +: 20] = 20'd569078;
    record[CFG_KC14 +: 20] = 20'd569078;
    return record;
  endfunction

  // The preload record leaves the mask and NBFIX positions unknown, since the tile must not use them.
  function automatic logic [BC_BITS-1:0] preload_record(input int index, input int offset_x);
    logic [BC_BITS-1:0] record;
    record = 'x;
    record[BC_X +: POS_BITS] = CENTRE + POS_BITS'(offset_x);
    record[BC_Y +: POS_BITS] = CENTRE;
    record[BC_Z +: POS_BITS] = CENTRE;
    record[BC_CHARGE +: CHARGE_BITS] = CHARGE_BITS'(104858);
    record[BC_TYPE +: TYPE_BITS] = TYPE_BITS'(1);
    record[BC_INDEX +: ATOM_INDEX_BITS] = ATOM_INDEX_BITS'(index);
    record[BC_VALID] = 1'b1;
    record[BC_LJ +: LJ_BITS] = LJ_NORMAL;
    record[BC_LJ14 +: LJ_BITS] = LJ_14;
    return record;
  endfunction

  // A streamed atom with its mask class for the stationary atom and one NBFIX entry for type 1 in entry 2.
  function automatic logic [BC_BITS-1:0] stream_record(input int index, input int dx, input int dy, input int mask_entry, input int pair_class);
    logic [BC_BITS-1:0] record;
    record = '0;
    record[BC_X +: POS_BITS] = CENTRE + POS_BITS'(dx);
    record[BC_Y +: POS_BITS] = CENTRE + POS_BITS'(dy);
    record[BC_Z +: POS_BITS] = CENTRE;
    record[BC_CHARGE +: CHARGE_BITS] = -CHARGE_BITS'(83886);
    record[BC_TYPE +: TYPE_BITS] = TYPE_BITS'(0);
    record[BC_INDEX +: ATOM_INDEX_BITS] = ATOM_INDEX_BITS'(index);
    if (mask_entry >= 0) begin
      record[BC_MASK + 2 * mask_entry +: 2] = 2'(pair_class);
    end
    record[BC_LJ +: LJ_BITS] = LJ_NORMAL;
    record[BC_LJ14 +: LJ_BITS] = LJ_14;
    record[BC_NBFIX + 2 * NBFIX_BITS +: NBFIX_BITS] = {12'd410, 11'd358, 6'd1, 1'b1};
    return record;
  endfunction

  task automatic send_slot(input logic [BC_BITS-1:0] record, input logic member, input logic swap);
    drive();
    bc_cfg = 1'b0;
    bc_load = 1'b0;
    bc_valid = 1'b1;
    bc_swap = swap;
    bc_member = member;
    bc_data = record;
  endtask

  // SEQUENCE
  initial begin
    armed = 1'b0;

    // Power up with every flop unknown and the broadcast data unknown.
    rst_n = 1'b1;
    stall = 1'b1;
    bc_valid = 1'b0;
    bc_swap = 1'b0;
    bc_member = 1'b0;
    bc_cfg = 1'b0;
    bc_load = 1'b0;
    bc_data = 'x;
    sf_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    repeat (POWER_UP_CYCLES) begin
      drive();
    end

    // The reset is registered at the top, so it spans whole cycles: two with the stall high, as at a run start, then two with it low.
    $display("cycle %0d: reset window opens, rst_n %b", cycle, reset_level[0]);
    rst_n = reset_level[0];
    drive();
    armed = 1'b1;
    drive();
    stall = 1'b0;
    drive();
    drive();
    rst_n = 1'b1;
    $display("cycle %0d: reset released", cycle);
    idle(3);

    // Configuration and the first stationary atom, then the swap that makes it active.
    drive();
    bc_cfg = 1'b1;
    bc_data = config_record();
    drive();
    bc_cfg = 1'b0;
    bc_load = 1'b1;
    bc_data = preload_record(5, 0);
    drive();
    bc_load = 1'b0;
    bc_swap = 1'b1;
    bc_data = 'x;
    idle(1);

    // The next group's atom waits in the shadow.
    drive();
    bc_load = 1'b1;
    bc_data = preload_record(17, 4000);
    idle(1);

    // Pairs: near, far, excluded, 1-4, a member below the stationary index and one above, with stalls between.
    send_slot(stream_record(20, 4915, 0, -1, 0), 1'b0, 1'b0);
    send_slot(stream_record(21, 8192, 1638, -1, 0), 1'b0, 1'b0);
    send_slot(stream_record(40, 40000, 0, -1, 0), 1'b0, 1'b0);
    idle(1);
    stall = 1'b1;
    idle(3);
    stall = 1'b0;
    send_slot(stream_record(7, 3000, 500, 30, 2), 1'b0, 1'b0);
    send_slot(stream_record(8, 5000, -700, 29, 1), 1'b0, 1'b0);
    send_slot(stream_record(3, -4000, 0, -1, 0), 1'b1, 1'b0);
    send_slot(stream_record(11, 6000, 900, -1, 0), 1'b1, 1'b0);
    idle(2);
    send_slot(stream_record(22, 3500, -3500, -1, 0), 1'b0, 1'b1);
    idle(TILE_LATENCY / 2);
    stall = 1'b1;
    idle(2);
    stall = 1'b0;
    idle(TILE_LATENCY);

    // Drain the stationary force.
    drive();
    sf_ready = 1'b1;
    drive();
    sf_ready = 1'b0;
    idle(4);

    // A second group against the shadow atom, cut by a reset with slots in flight.
    send_slot(stream_record(30, -2000, 2000, -1, 0), 1'b0, 1'b0);
    send_slot(stream_record(31, 2500, 0, -1, 0), 1'b0, 1'b0);
    idle(6);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(TILE_LATENCY + 4);

    if (failures == 0) begin
      $display("XRESET PASS nbe_tile: %0d cycles checked, %0d checks, %0d pair outputs (%0d nonzero), %0d stationary outputs", checked_cycles, checks, pair_outputs, nonzero_outputs, stationary_outputs);
      $finish(0);
    end else begin
      give_up("unknown outputs");
    end
  end

endmodule
