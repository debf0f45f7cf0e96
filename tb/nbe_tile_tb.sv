// Self-checking testbench of one pair tile against the model's tile case.
module nbe_tile_tb;
  import nbe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE LIMITS
  localparam int MAX_SLOTS = 65536;
  localparam int MAX_PRELOADS = 16384;
  localparam int MAX_SUMS = 16384;
  localparam int SLOT_BITS = BC_BITS + 4;
  localparam int SLOT_VALID = BC_BITS;
  localparam int SLOT_SWAP = BC_BITS + 1;
  localparam int SLOT_MEMBER = BC_BITS + 2;
  localparam int SLOT_PRELOAD = BC_BITS + 3;
  localparam int REPORT_LIMIT = 20;

  // Pipeline entries that are not case slots.
  localparam int BUBBLE = -1;
  localparam int CLEARED = -2;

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

  // CASE DATA
  logic [31:0]          meta [0:3];
  logic [CFG_BITS-1:0]  cfg_record [0:0];
  logic [SLOT_BITS-1:0] slots [0:MAX_SLOTS-1];
  logic [BC_BITS-1:0]   preloads [0:MAX_PRELOADS-1];
  logic [PF_BITS-1:0]   pf_expected [0:MAX_SLOTS-1];
  logic [PF_BITS-1:0]   sf_expected [0:MAX_SUMS-1];
  int                   slot_count;
  int                   preload_count;
  int                   sum_count;

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         period_ns;
  int          period_ps;
  int          drive_ps;
  int          sample_ps;
  int unsigned random_state;
  int          stall_percent;
  int          drain_wait_max;

  // REFERENCE PIPELINE
  int               pipe_slot [0:TILE_LATENCY-1];
  logic             pipe_swap [0:TILE_LATENCY-1];
  logic             pipe_stationary [0:TILE_LATENCY-1];
  logic [31:0]      sum_x;
  logic [31:0]      sum_y;
  logic [31:0]      sum_z;
  logic             active_valid;
  logic             shadow_valid;
  logic             hold_full;
  logic [PF_BITS-1:0] hold_expected;
  int               drain_wait;

  // PROGRESS AND ERRORS
  longint cycle;
  int     next_slot;
  int     next_preload;
  int     next_sum;
  logic   preload_due;
  int     slots_out;
  int     sums_out;
  int     stalled_cycles;
  int     forced_stalls;
  int     stalled_preloads;
  int     stalled_drains;
  int     errors;
  logic   checking;

  // CLOCK
  initial begin
    clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic random_percent(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // ERROR REPORT
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endfunction

  // CASE LOADING
  task automatic load_case();
    string folder;
    folder = "tests/cases/tile_pairs";
    for (int i = 0; i < 4; i++) begin
      meta[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    slot_count = int'(meta[0]);
    preload_count = int'(meta[1]);
    sum_count = int'(meta[3]);
    if (slot_count == 0 || slot_count > MAX_SLOTS || preload_count > MAX_PRELOADS || sum_count > MAX_SUMS) begin
      $display("BENCH FAIL: case %s has %0d slots, %0d preloads, %0d sums", folder, slot_count, preload_count, sum_count);
      $finish;
    end
    if (int'(meta[2]) != slot_count) begin
      $display("BENCH FAIL: case %s gives %0d pair forces for %0d slots", folder, meta[2], slot_count);
      $finish;
    end
    $readmemh({folder, "/cfg.hex"}, cfg_record);
    $readmemh({folder, "/slots.hex"}, slots, 0, slot_count - 1);
    if (preload_count > 0) begin
      $readmemh({folder, "/preloads.hex"}, preloads, 0, preload_count - 1);
    end
    $readmemh({folder, "/pf.hex"}, pf_expected, 0, slot_count - 1);
    if (sum_count > 0) begin
      $readmemh({folder, "/sf.hex"}, sf_expected, 0, sum_count - 1);
    end
  endtask

  // REFERENCE MODEL
  task automatic model_reset();
    for (int i = 0; i < TILE_LATENCY; i++) begin
      pipe_slot[i] = CLEARED;
      pipe_swap[i] = 1'b0;
      pipe_stationary[i] = 1'b0;
    end
    sum_x = '0;
    sum_y = '0;
    sum_z = '0;
    active_valid = 1'b0;
    shadow_valid = 1'b0;
    hold_full = 1'b0;
    hold_expected = '0;
  endtask

  // State change at one rising edge, from the inputs of the cycle before it.
  task automatic model_edge(input int presented);
    int last;
    logic [PF_BITS-1:0] force_value;
    logic [PF_BITS-1:0] sum_value;
    if (!rst_n) begin
      model_reset();
      checking = 1'b1;
      return;
    end

    if (sf_ready && hold_full) begin
      hold_full = 1'b0;
      if (stall) begin
        stalled_drains = stalled_drains + 1;
      end
    end

    if (!stall) begin
      last = pipe_slot[TILE_LATENCY-1];
      if (last >= 0) begin
        force_value = pf_expected[last];
        sum_x = sum_x - force_value[31:0];
        sum_y = sum_y - force_value[63:32];
        sum_z = sum_z - force_value[95:64];
        slots_out = slots_out + 1;
      end
      if (pipe_swap[TILE_LATENCY-1]) begin
        if (hold_full) begin
          fail("bench let a swap tag reach the hold register while it was full");
        end
        hold_full = pipe_stationary[TILE_LATENCY-1];
        if (hold_full) begin
          sum_value = {sum_z, sum_y, sum_x};
          if (next_sum >= sum_count) begin
            fail($sformatf("case has only %0d stationary sums", sum_count));
            hold_expected = sum_value;
          end else begin
            hold_expected = sf_expected[next_sum];
            if (hold_expected != sum_value) begin
              fail($sformatf("case sum %0d is %h but its pair forces add to %h", next_sum, hold_expected, sum_value));
            end
          end
          next_sum = next_sum + 1;
        end
        sum_x = '0;
        sum_y = '0;
        sum_z = '0;
      end
      for (int i = TILE_LATENCY - 1; i > 0; i--) begin
        pipe_slot[i] = pipe_slot[i-1];
        pipe_swap[i] = pipe_swap[i-1];
        pipe_stationary[i] = pipe_stationary[i-1];
      end
      pipe_slot[0] = presented;
      pipe_swap[0] = bc_swap;
      pipe_stationary[0] = active_valid;
      if (bc_swap) begin
        active_valid = shadow_valid;
      end
    end else begin
      stalled_cycles = stalled_cycles + 1;
    end

    if (bc_load) begin
      shadow_valid = bc_data[BC_VALID];
      if (stall) begin
        stalled_preloads = stalled_preloads + 1;
      end
    end
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    int last;
    logic expected_valid;
    if (!checking) begin
      return;
    end
    last = pipe_slot[TILE_LATENCY-1];
    if (last >= 0) begin
      expected_valid = slots[last][SLOT_VALID];
      if (pf_valid !== expected_valid) begin
        fail($sformatf("slot %0d pf_valid %b, expected %b", last, pf_valid, expected_valid));
      end
      if (pf_data !== pf_expected[last]) begin
        fail($sformatf("slot %0d pf_data %h, expected %h", last, pf_data, pf_expected[last]));
      end
    end else begin
      if (pf_valid !== 1'b0) begin
        fail($sformatf("pf_valid %b on an empty pipeline position", pf_valid));
      end
      // A position emptied by the reset holds no slot, so its pair force is zero as well.
      if (pf_data !== '0) begin
        fail($sformatf("pf_data %h on %s", pf_data, last == BUBBLE ? "a slot with bc_valid low" : "a position emptied by the reset"));
      end
    end
    if (sf_valid !== hold_full) begin
      fail($sformatf("sf_valid %b, expected %b", sf_valid, hold_full));
    end
    if (hold_full && sf_data !== hold_expected) begin
      fail($sformatf("stationary sum %0d sf_data %h, expected %h", next_sum - 1, sf_data, hold_expected));
    end
  endtask

  // ONE CYCLE
  // Inputs change at the drive point and outputs are checked at the sample point.
  task automatic step(input int presented);
    #((sample_ps - drive_ps) * 1ps);
    check_outputs();
    @(posedge clk);
    cycle = cycle + 1;
    model_edge(presented);
    #(drive_ps * 1ps);
  endtask

  task automatic drive_idle();
    bc_valid = 1'b0;
    bc_swap = 1'b0;
    bc_member = 1'b0;
    bc_cfg = 1'b0;
    bc_load = 1'b0;
    bc_data = '0;
  endtask

  // STALL AND DRAIN POLICY
  // A tag may not reach the hold register while it is full, so the bench stalls then, as the top does.
  task automatic choose_stall_and_drain();
    logic forced;
    forced = pipe_swap[TILE_LATENCY-1] && hold_full;
    stall = forced || random_percent(stall_percent);
    if (forced) begin
      forced_stalls = forced_stalls + 1;
    end
    sf_ready = 1'b0;
    if (hold_full) begin
      if (drain_wait > 0) begin
        drain_wait = drain_wait - 1;
      end else begin
        sf_ready = 1'b1;
      end
    end
  endtask

  task automatic arm_drain_wait();
    if (drain_wait_max > 0) begin
      drain_wait = int'(random_next() % (drain_wait_max + 1));
    end else begin
      drain_wait = 0;
    end
  endtask

  function automatic int slots_in_flight();
    int count;
    count = 0;
    for (int i = 0; i < TILE_LATENCY; i++) begin
      if (pipe_slot[i] >= 0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // RESET
  task automatic apply_reset(input int cycles);
    drive_idle();
    stall = 1'b0;
    sf_ready = 1'b0;
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      step(BUBBLE);
    end
    rst_n = 1'b1;
  endtask

  // CONFIGURATION
  task automatic apply_config(input logic stalled);
    drive_idle();
    stall = stalled;
    sf_ready = 1'b0;
    bc_cfg = 1'b1;
    bc_data = '0;
    bc_data[CFG_BITS-1:0] = cfg_record[0];
    step(BUBBLE);
    bc_cfg = 1'b0;
    bc_data = '0;
  endtask

  // CASE STREAM
  // Presents slots in order, each after its preload, until stop_after slots have been taken.
  task automatic stream_slots(input int stop_after);
    logic held;
    logic was_full;
    next_slot = 0;
    next_preload = 0;
    next_sum = 0;
    preload_due = slots[0][SLOT_PRELOAD];
    while (next_slot < stop_after) begin
      drive_idle();
      choose_stall_and_drain();
      if (preload_due) begin
        if (next_preload >= preload_count) begin
          $display("BENCH FAIL: case asks for more than %0d preloads", preload_count);
          $finish;
        end
        bc_load = 1'b1;
        bc_data = preloads[next_preload];
        was_full = hold_full;
        step(BUBBLE);
        next_preload = next_preload + 1;
        preload_due = 1'b0;
      end else begin
        bc_valid = slots[next_slot][SLOT_VALID];
        bc_swap = slots[next_slot][SLOT_SWAP];
        bc_member = slots[next_slot][SLOT_MEMBER];
        bc_data = slots[next_slot][BC_BITS-1:0];
        held = stall;
        was_full = hold_full;
        step(next_slot);
        if (!held) begin
          next_slot = next_slot + 1;
          if (next_slot < slot_count) begin
            preload_due = slots[next_slot][SLOT_PRELOAD];
          end
        end
      end
      if (!was_full && hold_full) begin
        arm_drain_wait();
      end
    end
  endtask

  // Presents bubbles until the pipeline and the hold register are empty.
  task automatic drain_pipeline();
    int quiet;
    logic was_full;
    quiet = 0;
    while (quiet < TILE_LATENCY + 4) begin
      drive_idle();
      choose_stall_and_drain();
      was_full = hold_full;
      step(BUBBLE);
      if (!was_full && hold_full) begin
        arm_drain_wait();
      end
      if (hold_full || pipe_slot[TILE_LATENCY-1] >= 0 || pipe_swap[TILE_LATENCY-1]) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  task automatic check_complete(input string pass_name);
    if (slots_out != slot_count) begin
      fail($sformatf("%s: %0d slots left the pipeline, expected %0d", pass_name, slots_out, slot_count));
    end
    if (next_preload != preload_count) begin
      fail($sformatf("%s: %0d preloads applied, case has %0d", pass_name, next_preload, preload_count));
    end
    if (next_sum != sum_count) begin
      fail($sformatf("%s: %0d stationary sums, expected %0d", pass_name, next_sum, sum_count));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    longint watchdog_cycles;
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    slots_out = 0;
    stalled_cycles = 0;
    forced_stalls = 0;
    stalled_preloads = 0;
    stalled_drains = 0;
    period_ps = 0;
    drain_wait = 0;
    rst_n = 1'b0;
    stall = 1'b0;
    sf_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pairs";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    drive_ps = int'(period_ns * 200.0);
    sample_ps = int'(period_ns * 750.0);

    load_case();
    watchdog_cycles = 64'(slot_count + preload_count) * 12 + 20000;
    period_ps = int'(period_ns * 1000.0);

    // WATCHDOG
    fork
      begin
        while (cycle < watchdog_cycles) begin
          @(posedge clk);
        end
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        $finish;
      end
    join_none

    @(posedge clk);
    #(drive_ps * 1ps);

    case (test_name)
      "pairs": begin
        stall_percent = 0;
        drain_wait_max = 0;
        apply_reset(4);
        apply_config(1'b0);
        stream_slots(slot_count);
        drain_pipeline();
        check_complete("pairs");
      end
      "stall": begin
        stall_percent = 25;
        drain_wait_max = 3;
        apply_reset(4);
        apply_config(1'b1);
        stream_slots(slot_count);
        drain_pipeline();
        check_complete("stall");
      end
      "drain": begin
        // Late drains make tags meet a full hold register. The run is reset halfway and then repeated.
        stall_percent = 10;
        drain_wait_max = 40;
        apply_reset(4);
        apply_config(1'b1);
        stream_slots(slot_count / 2);
        for (int i = 0; i < TILE_LATENCY && !hold_full; i++) begin
          drive_idle();
          choose_stall_and_drain();
          sf_ready = 1'b0;
          step(BUBBLE);
        end
        $display("RESULT reset with %0d slots in flight and sf_valid %b", slots_in_flight(), hold_full);
        apply_reset(3);
        slots_out = 0;
        drain_wait_max = 25;
        apply_config(1'b0);
        stream_slots(slot_count);
        drain_pipeline();
        check_complete("drain");
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    $display("RESULT %s: %0d slots, %0d preloads, %0d stationary sums, %0d cycles, %0d stalled (%0d forced), %0d preloads and %0d drains in stalls",
             test_name, slot_count, preload_count, sum_count, cycle, stalled_cycles, forced_stalls, stalled_preloads, stalled_drains);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
