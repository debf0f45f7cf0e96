// Self-checking testbench of the pair array against the model's cases.
module nbe_array_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nbe_pkg::*;

  // CASE LIMITS
  localparam int MAX_ATOM_WORDS = 2048;
  localparam int MAX_IDS = 65536;
  localparam int MAX_REDUCED = 65536;
  localparam int MAX_STATIONARY = 4096;
  localparam int MAX_REG_WORDS = 4096;
  localparam int MAX_EDGES = 1 << 20;
  localparam int REPORT_LIMIT = 20;
  localparam int LATENCY_LIMIT = 44;
  localparam int LATENCY_DERIVED = ARRAY_LATENCY + 1 + DRAIN_ROOM;   // skid backlog and drain room ahead
  localparam real STALL_LOW = 0.20;
  localparam real STALL_HIGH = 0.35;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RUN_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ATOM_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TILES = 12'h014;
  localparam logic [11:0] ADDR_BOX_X = 12'h020;
  localparam logic [11:0] ADDR_LJ = 12'h100;
  localparam logic [11:0] ADDR_LJ14 = 12'h200;
  localparam logic [11:0] ADDR_NBFIX = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4E424501;
  localparam int CONFIG_COUNT = 12;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // FORCE OUTPUT POLICIES
  localparam int FO_ALWAYS = 0;
  localparam int FO_QUARTER = 1;
  localparam int FO_HALF = 2;
  localparam int FO_STRETCHES = 3;
  localparam int FO_WINDOWS = 4;
  localparam int FO_HELD = 5;
  localparam int FO_BURSTS = 6;
  localparam int FO_PAUSE = 7;

  // ID STREAM POLICIES
  localparam int ID_STEADY = 0;
  localparam int ID_GAPS = 1;
  localparam int ID_BURSTS = 2;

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

  // ADDRESS LISTS
  logic [11:0] table_probe [0:3] = '{12'h1FC, 12'h2FC, 12'hFFC, 12'h800};
  logic [11:0] unmapped [0:6] = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h0FC, 12'h300, 12'h7FC};

  // CASE DATA
  string                 case_name;
  logic [31:0]           meta [0:6];
  logic [31:0]           reg_words [0:MAX_REG_WORDS-1];
  logic [STORE_BITS-1:0] atom_words [0:MAX_ATOM_WORDS-1];
  logic [ID_BITS-1:0]    id_words [0:MAX_IDS-1];
  logic [FO_BITS-1:0]    reduced_expected [0:MAX_REDUCED-1];
  logic [FO_BITS-1:0]    stationary_expected [0:MAX_STATIONARY-1];
  int                    case_atom_count;
  int                    atom_word_count;
  int                    id_count;
  int                    reduced_count;
  int                    stationary_count;
  int                    reg_count;

  // RUN SETTINGS
  string       test_name;
  int          seed;
  int          seed_count;
  real         period_ns;
  int          period_ps;
  int          core_drive_ps;
  int          core_sample_ps;
  int          pin_ps;
  int          cfg_sample_ps;
  int unsigned random_state;

  // EDGE COUNTS
  int core_edges;
  int cfg_edges;

  // PORT ENGINE CONTROLS
  logic                  id_enable;
  int                    id_policy;
  int                    fo_policy;
  logic                  ld_enable;
  logic [STORE_BITS-1:0] ld_queue [0:MAX_ATOM_WORDS-1];
  int                    ld_count;
  int                    ld_pointer;
  int                    ld_last_accept_edge;
  logic                  ld_forbidden;
  logic                  ports_held;
  logic                  no_run;
  logic                  records_expected;

  // PORT ENGINE STATE
  int                 id_pointer;
  int                 id_gap;
  int                 id_burst;
  int                 fo_run_length;
  logic               fo_run_level;
  logic               id_take;
  logic               ld_take;
  logic               fo_pending;
  logic [FO_BITS-1:0] fo_pending_data;
  int                 fo_low_cycles;
  int                 id_gap_cycles;
  int                 id_offer_cycles;
  int                 id_refused_cycles;
  int                 fo_window_trigger [0:MAX_STATIONARY-1];
  int                 fo_window_delay [0:MAX_STATIONARY-1];
  int                 fo_window_start [0:MAX_STATIONARY-1];
  int                 fo_window_length [0:MAX_STATIONARY-1];
  int                 fo_window_count;
  int                 fo_window_next;
  int                 fo_window_end;
  int                 fo_pause_after;
  int                 fo_pause_delay;
  int                 fo_pause_length;
  int                 fo_pause_start;
  int                 id_pause_at;
  int                 id_pause_length;

  // RECORD TRACKING
  int     reduced_pointer;
  int     stationary_pointer;
  int     pair_words;
  int     all_words;
  int     first_accept_edge;
  int     last_accept_edge;
  int     first_stationary_edge;
  int     group_end_edge [0:MAX_STATIONARY-1];
  int     group_ends;
  int     last_record_edge;
  int     run_start_fo_low;
  int     last_record_fo_low;
  int     pair_accept_edge [0:MAX_REDUCED-1];
  int     pair_present_edge [0:MAX_REDUCED-1];
  bit     id_ready_history [0:MAX_EDGES-1];
  bit     stall_history [0:MAX_EDGES-1];
  int     run_start_edge;
  logic [15:0] run_count_before;

  // AXI4-LITE RESPONSES
  logic [1:0]  write_responses [$];
  logic [33:0] read_responses [$];
  int          writes_open;
  int          reads_open;
  logic        axi_held;
  int          aw_ready_edge;
  int          ar_ready_edge;
  int          aw_accept_edge;
  int          w_accept_edge;
  int          ar_accept_edge;

  // ERRORS
  int   errors;
  logic checks_on;

  // CLOCKS
  // cfg_clk is clk divided by two and rises with it.
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    wait (period_ps > 0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
  end

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ERROR REPORT
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", core_edges, message);
    end
  endfunction

  // A test's verdict line is printed even after the report limit.
  function automatic void fail_result(input string message);
    errors = errors + 1;
    $display("MISMATCH cycle %0d: %s", core_edges, message);
  endfunction

  function automatic void fatal(input string message);
    $display("MISMATCH cycle %0d: %s", core_edges, message);
    $display("BENCH FAIL: %0d mismatches before the stop", errors);
    $finish;
  endfunction

  // CASE LOADING
  task automatic load_case(input string name);
    string folder;
    int    pairs;
    case_name = name;
    folder = {"tests/cases/", name};
    for (int i = 0; i < 7; i++) begin
      meta[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    case_atom_count = int'(meta[1]);
    atom_word_count = int'(meta[2]);
    id_count = int'(meta[3]);
    reduced_count = int'(meta[4]);
    stationary_count = int'(meta[5]);
    reg_count = int'(meta[6]);
    if (int'(meta[0]) != N_TILES) begin
      fatal($sformatf("case %s was made for %0d tiles, the design has %0d", name, meta[0], N_TILES));
    end
    if (atom_word_count > MAX_ATOM_WORDS || id_count == 0 || id_count > MAX_IDS || reduced_count > MAX_REDUCED
        || stationary_count > MAX_STATIONARY || 2 * reg_count > MAX_REG_WORDS) begin
      fatal($sformatf("case %s is larger than the bench holds", name));
    end
    $readmemh({folder, "/regs.hex"}, reg_words, 0, 2 * reg_count - 1);
    $readmemh({folder, "/atoms.hex"}, atom_words, 0, atom_word_count - 1);
    $readmemh({folder, "/ids.hex"}, id_words, 0, id_count - 1);
    if (reduced_count > 0) begin
      $readmemh({folder, "/reduced.hex"}, reduced_expected, 0, reduced_count - 1);
    end
    if (stationary_count > 0) begin
      $readmemh({folder, "/stationary.hex"}, stationary_expected, 0, stationary_count - 1);
    end
    pairs = 0;
    for (int i = 0; i < id_count; i++) begin
      if (!id_words[i][ID_EMPTY]) begin
        pairs = pairs + 1;
      end
    end
    if (pairs != reduced_count) begin
      fatal($sformatf("case %s has %0d pair words and %0d reduced records", name, pairs, reduced_count));
    end
    if (!id_words[id_count-1][ID_EOF]) begin
      fatal($sformatf("case %s does not end with an end-of-frame word", name));
    end
  endtask

  function automatic logic is_table(input logic [11:0] address);
    return address[11] || address[11:8] == 4'h1 || address[11:8] == 4'h2;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      12'h010: return 32'h0000_07FF;
      12'h020, 12'h024, 12'h028: return 32'h000F_FFFF;
      12'h02C, 12'h030: return 32'h00FF_FFFF;
      12'h034, 12'h038: return 32'h0003_FFFF;
      12'h03C, 12'h040, 12'h044, 12'h048: return 32'h000F_FFFF;
      default: begin
        if (address[11]) begin
          return 32'h3FFF_FFFF;
        end
        return 32'h0FFF_FFFF;
      end
    endcase
  endfunction

  function automatic logic [11:0] config_address(input int index);
    if (index == 0) begin
      return ADDR_ATOM_COUNT;
    end
    return ADDR_BOX_X + 12'(4 * (index - 1));
  endfunction

  // Value that the case writes to an address, or the given default.
  function automatic logic [31:0] case_value(input logic [11:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < reg_count; i++) begin
      if (reg_words[2*i][11:0] == address) begin
        value = reg_words[2*i+1];
      end
    end
    return value;
  endfunction

  // PORT ENGINE
  // One process drives the core-side ports after each clk edge and samples them before the next.
  task automatic engine_commit();
    if (id_take) begin
      if (first_accept_edge < 0) begin
        first_accept_edge = core_edges;
      end
      last_accept_edge = core_edges;
      all_words = all_words + 1;
      if (!id_words[id_pointer][ID_EMPTY]) begin
        if (pair_words < MAX_REDUCED) begin
          pair_accept_edge[pair_words] = core_edges;
        end
        pair_words = pair_words + 1;
        if (pair_words == fo_pause_after) begin
          fo_pause_start = core_edges + fo_pause_delay;
        end
      end
      if (id_words[id_pointer][ID_EOG]) begin
        if (group_ends < MAX_STATIONARY) begin
          group_end_edge[group_ends] = core_edges;
        end
        group_ends = group_ends + 1;
      end
      if (fo_policy == FO_WINDOWS && fo_window_next < fo_window_count && id_pointer == fo_window_trigger[fo_window_next]) begin
        fo_window_start[fo_window_next] = core_edges + fo_window_delay[fo_window_next];
        fo_window_next = fo_window_next + 1;
      end
      id_pointer = id_pointer + 1;
      id_valid = 1'b0;
      if (id_pointer == id_pause_at) begin
        id_gap = id_pause_length;
      end
      if (id_policy == ID_GAPS) begin
        if (random_range(0, 3) == 0) begin
          id_gap = random_range(1, 4);
        end
      end
      if (id_policy == ID_BURSTS) begin
        if (id_burst > 0) begin
          id_burst = id_burst - 1;
        end else begin
          id_burst = random_range(1, 64);
          id_gap = random_range(1, 80);
        end
      end
    end
    if (ld_take) begin
      ld_last_accept_edge = core_edges;
      ld_pointer = ld_pointer + 1;
      ld_valid = 1'b0;
    end
    id_take = 1'b0;
    ld_take = 1'b0;
  endtask

  task automatic engine_drive();
    if (!id_enable) begin
      id_valid = 1'b0;
    end else if (!id_valid && id_pointer < id_count) begin
      if (id_gap > 0) begin
        id_gap = id_gap - 1;
        id_gap_cycles = id_gap_cycles + 1;
      end else begin
        id_valid = 1'b1;
        id_data = id_words[id_pointer];
      end
    end

    if (!ld_enable) begin
      ld_valid = 1'b0;
    end else if (ld_pointer < ld_count) begin
      ld_valid = 1'b1;
      ld_data = ld_queue[ld_pointer];
    end

    case (fo_policy)
      FO_ALWAYS: fo_ready = 1'b1;
      FO_QUARTER: fo_ready = random_range(0, 3) != 0;
      FO_HALF: fo_ready = random_range(0, 1) != 0;
      FO_STRETCHES: begin
        if (fo_run_length == 0) begin
          fo_run_level = !fo_run_level;
          fo_run_length = fo_run_level ? random_range(10, 100) : random_range(10, 100);
        end
        fo_run_length = fo_run_length - 1;
        fo_ready = fo_run_level;
      end
      FO_WINDOWS: begin
        fo_ready = 1'b1;
        for (int i = 0; i < fo_window_next; i++) begin
          if (core_edges >= fo_window_start[i] && core_edges < fo_window_start[i] + fo_window_length[i]) begin
            fo_ready = 1'b0;
          end
        end
      end
      FO_BURSTS: begin
        if (fo_run_length == 0) begin
          fo_run_level = !fo_run_level;
          fo_run_length = fo_run_level ? random_range(40, 200) : random_range(6, 48);
        end
        fo_run_length = fo_run_length - 1;
        fo_ready = fo_run_level;
      end
      FO_PAUSE: fo_ready = !(core_edges >= fo_pause_start && core_edges < fo_pause_start + fo_pause_length);
      default: fo_ready = 1'b0;
    endcase
    if (!fo_ready) begin
      fo_low_cycles = fo_low_cycles + 1;
    end
  endtask

  task automatic engine_check_record(input logic [FO_BITS-1:0] record);
    if (!records_expected) begin
      fail($sformatf("force record %h outside a run", record));
    end else if (!record[FO_KIND]) begin
      if (reduced_pointer >= reduced_count) begin
        fail($sformatf("extra reduced record %h", record));
      end else if (record !== reduced_expected[reduced_pointer]) begin
        fail($sformatf("%s reduced record %0d is %h, expected %h", case_name, reduced_pointer, record, reduced_expected[reduced_pointer]));
      end
      if (reduced_pointer >= pair_words) begin
        fail($sformatf("reduced record %0d before its pair word was accepted", reduced_pointer));
      end
      reduced_pointer = reduced_pointer + 1;
    end else begin
      if (stationary_pointer >= stationary_count) begin
        fail($sformatf("extra stationary record %h", record));
      end else if (record !== stationary_expected[stationary_pointer]) begin
        fail($sformatf("%s stationary record %0d is %h, expected %h", case_name, stationary_pointer, record, stationary_expected[stationary_pointer]));
      end
      stationary_pointer = stationary_pointer + 1;
    end
    last_record_edge = core_edges;
    last_record_fo_low = fo_low_cycles;
    if (reduced_pointer == reduced_count && stationary_pointer == stationary_count) begin
      ld_forbidden = 1'b0;
    end
  endtask

  task automatic engine_sample();
    if (core_edges < MAX_EDGES) begin
      id_ready_history[core_edges] = (id_ready === 1'b1);
`ifdef NBE_STALL_PROBE
      stall_history[core_edges] = (dut.u_ctrl.stall === 1'b1);
`endif
    end
    if (!checks_on) begin
      return;
    end
    if (ports_held) begin
      if (id_ready !== 1'b0 || ld_ready !== 1'b0 || fo_valid !== 1'b0) begin
        fail($sformatf("in reset: id_ready %b, ld_ready %b, fo_valid %b", id_ready, ld_ready, fo_valid));
      end
    end
    if (ld_forbidden && ld_ready !== 1'b0) begin
      fail("ld_ready high during a run");
    end
    if (no_run && id_ready !== 1'b0) begin
      fail("id_ready high with no run active");
    end
    if (no_run && fo_valid !== 1'b0) begin
      fail("fo_valid high with no run active");
    end

    id_take = id_valid && (id_ready === 1'b1);
    ld_take = ld_valid && (ld_ready === 1'b1);
    if (id_valid) begin
      id_offer_cycles = id_offer_cycles + 1;
      if (!id_take) begin
        id_refused_cycles = id_refused_cycles + 1;
      end
    end

    if (fo_pending && (fo_valid !== 1'b1 || fo_data !== fo_pending_data)) begin
      fail($sformatf("force record %h withdrawn or changed before it was taken", fo_pending_data));
    end
    if (fo_valid === 1'b1) begin
      if (!fo_pending && !fo_data[FO_KIND] && reduced_pointer < MAX_REDUCED) begin
        pair_present_edge[reduced_pointer] = core_edges;
      end
      if (fo_data[FO_KIND] && first_stationary_edge < 0 && records_expected) begin
        first_stationary_edge = core_edges;
      end
      if (fo_ready) begin
        engine_check_record(fo_data);
        fo_pending = 1'b0;
      end else begin
        fo_pending = 1'b1;
        fo_pending_data = fo_data;
      end
    end else begin
      if (fo_valid !== 1'b0 && records_expected) begin
        fail($sformatf("fo_valid is %b", fo_valid));
      end
      fo_pending = 1'b0;
    end
  endtask

  initial begin
    wait (period_ps > 0);
    @(posedge clk);
    #(core_drive_ps * 1ps);
    forever begin
      engine_commit();
      engine_drive();
      #((core_sample_ps - core_drive_ps) * 1ps);
      engine_sample();
      @(posedge clk);
      #(core_drive_ps * 1ps);
    end
  end

  // AXI4-LITE RESPONSE MONITOR
  initial begin
    wait (period_ps > 0);
    forever begin
      @(posedge cfg_clk);
      #(cfg_sample_ps * 1ps);
      if (!checks_on) begin
        continue;
      end
      if (axi_held) begin
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
          fail($sformatf("AXI4-Lite outputs not held in reset: %b%b%b%b%b", axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        end
      end
      if (axil_bvalid === 1'b1 && axil_bready) begin
        if (writes_open == 0) begin
          fail("write response without an open write");
        end else begin
          write_responses.push_back(axil_bresp);
          writes_open = writes_open - 1;
        end
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        if (reads_open == 0) begin
          fail("read response without an open read");
        end else begin
          read_responses.push_back({axil_rresp, axil_rdata});
          reads_open = reads_open - 1;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  // Every task starts and ends at the drive point after a cfg_clk edge.
  task automatic cfg_align();
    @(posedge cfg_clk);
    #(core_drive_ps * 1ps);
  endtask

  task automatic cfg_wait(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      cfg_align();
    end
  endtask

  task automatic axi_write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic aw_open;
    logic w_open;
    logic aw_hit;
    logic w_hit;
    int   waited;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    aw_open = 1'b1;
    w_open = 1'b1;
    aw_ready_edge = -1;
    waited = 0;
    while (aw_open || w_open) begin
      #((cfg_sample_ps - core_drive_ps) * 1ps);
      aw_hit = axil_awvalid && (axil_awready === 1'b1);
      w_hit = axil_wvalid && (axil_wready === 1'b1);
      if (aw_hit && aw_ready_edge < 0) begin
        aw_ready_edge = cfg_edges;
      end
      cfg_align();
      if (aw_hit) begin
        aw_open = 1'b0;
        axil_awvalid = 1'b0;
        aw_accept_edge = cfg_edges;
      end
      if (w_hit) begin
        w_open = 1'b0;
        axil_wvalid = 1'b0;
        w_accept_edge = cfg_edges;
      end
      waited = waited + 1;
      if (waited > 4000) begin
        fatal($sformatf("write to %h not accepted", address));
      end
    end
    writes_open = writes_open + 1;
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    while (write_responses.size() == 0) begin
      cfg_align();
      waited = waited + 1;
      if (waited > 4000) begin
        fatal("write response missing");
      end
    end
    response = write_responses.pop_front();
  endtask

  task automatic axi_read_request(input logic [11:0] address);
    logic ar_hit;
    int   waited;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    ar_ready_edge = -1;
    waited = 0;
    ar_hit = 1'b0;
    while (!ar_hit) begin
      #((cfg_sample_ps - core_drive_ps) * 1ps);
      ar_hit = axil_arvalid && (axil_arready === 1'b1);
      if (ar_hit) begin
        ar_ready_edge = cfg_edges;
      end
      cfg_align();
      waited = waited + 1;
      if (waited > 4000) begin
        fatal($sformatf("read of %h not accepted", address));
      end
    end
    axil_arvalid = 1'b0;
    ar_accept_edge = cfg_edges;
    reads_open = reads_open + 1;
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    int          waited;
    logic [33:0] entry;
    waited = 0;
    while (read_responses.size() == 0) begin
      cfg_align();
      waited = waited + 1;
      if (waited > 4000) begin
        fatal("read response missing");
      end
    end
    entry = read_responses.pop_front();
    data = entry[31:0];
    response = entry[33:32];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    axi_write_request(address, data, strobe);
    axi_write_response(response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_request(address);
    axi_read_response(data, response);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, response, expected_data, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  // PIN TIMING
  // Resets and port enables change at the pin point, before the drive point of the same cycle.
  task automatic pin_align();
    @(posedge clk);
    #(pin_ps * 1ps);
  endtask

  task automatic pin_align_cfg();
    @(posedge cfg_clk);
    #(pin_ps * 1ps);
  endtask

  task automatic core_wait(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      pin_align();
    end
  endtask

  // CASE SET-UP
  task automatic write_case_registers(input logic with_tables);
    for (int i = 0; i < reg_count; i++) begin
      if (with_tables || !is_table(reg_words[2*i][11:0])) begin
        write_expect(reg_words[2*i][11:0], reg_words[2*i+1], OKAY);
      end
    end
  endtask

  task automatic load_atoms();
    int waited;
    pin_align();
    for (int i = 0; i < atom_word_count; i++) begin
      ld_queue[i] = atom_words[i];
    end
    ld_count = atom_word_count;
    ld_pointer = 0;
    ld_enable = 1'b1;
    waited = 0;
    while (ld_pointer < ld_count) begin
      pin_align();
      waited = waited + 1;
      if (waited > 20 * atom_word_count + 1000) begin
        fatal("atom load stalled");
      end
    end
    ld_enable = 1'b0;
  endtask

  task automatic set_up_case(input string name);
    load_case(name);
    cfg_align();
    write_case_registers(1'b1);
    load_atoms();
  endtask

  // Outputs are judged only once both resets have acted.
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_wait(4);
    checks_on = 1'b1;
    ports_held = 1'b1;
    axi_held = 1'b1;
    core_wait(4);
    pin_align_cfg();
    ports_held = 1'b0;
    axi_held = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(8);
  endtask

  // RUNS
  task automatic clear_run_tracking();
    id_pointer = 0;
    id_gap = 0;
    id_burst = 0;
    reduced_pointer = 0;
    stationary_pointer = 0;
    pair_words = 0;
    all_words = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
    first_stationary_edge = -1;
    group_ends = 0;
    fo_window_next = 0;
    fo_pause_start = MAX_EDGES;
    id_pause_at = -1;
    fo_pending = 1'b0;
    id_offer_cycles = 0;
    id_refused_cycles = 0;
  endtask

  task automatic start_run(input int ids, input int fo);
    logic [1:0]  response;
    logic [31:0] count;
    cfg_align();
    read_register(ADDR_RUN_COUNT, count);
    run_count_before = count[15:0];
    pin_align();
    clear_run_tracking();
    id_policy = ids;
    fo_policy = fo;
    no_run = 1'b0;
    records_expected = 1'b1;
    cfg_align();
    axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("START answered %b", response));
    end
    run_start_edge = core_edges;
    run_start_fo_low = fo_low_cycles;
    ld_forbidden = 1'b1;
    pin_align();
    id_enable = 1'b1;
  endtask

  // Fails after 5,000 cycles without a record while fo_ready may be high.
  task automatic wait_records();
    int quiet;
    int seen;
    quiet = 0;
    seen = 0;
    while (reduced_pointer < reduced_count || stationary_pointer < stationary_count) begin
      pin_align();
      if (reduced_pointer + stationary_pointer != seen) begin
        seen = reduced_pointer + stationary_pointer;
        quiet = 0;
      end else if (fo_policy != FO_HELD) begin
        quiet = quiet + 1;
      end
      if (quiet > 5000) begin
        fatal($sformatf("%s: no record for 5000 cycles, %0d of %0d reduced and %0d of %0d stationary, %0d of %0d ID words",
                        case_name, reduced_pointer, reduced_count, stationary_pointer, stationary_count, id_pointer, id_count));
      end
    end
  endtask

  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] count;
    int          polls;
    wait_records();
    polls = 0;
    cfg_align();
    read_register(ADDR_STATUS, status);
    while (status[0]) begin
      polls = polls + 1;
      if (polls > 200) begin
        fatal("STATUS.RUN stays high after the last record");
      end
      read_register(ADDR_STATUS, status);
    end
    ld_forbidden = 1'b0;
    pin_align();
    id_enable = 1'b0;
    no_run = 1'b1;
    if (id_pointer != id_count) begin
      fail($sformatf("%s: %0d of %0d ID words accepted", case_name, id_pointer, id_count));
    end
    if (reduced_pointer != pair_words) begin
      fail($sformatf("%s: %0d reduced records for %0d accepted pair words", case_name, reduced_pointer, pair_words));
    end
    fo_policy = FO_ALWAYS;
    core_wait(40);
    records_expected = 1'b0;
    cfg_align();
    read_register(ADDR_RUN_COUNT, count);
    if (count[15:0] !== run_count_before + 16'd1) begin
      fail($sformatf("RUN_COUNT %0d after the run, expected %0d", count, run_count_before + 16'd1));
    end
  endtask

  // Checks STATUS.RUN once a record has been seen, so that the run has certainly started.
  task automatic check_running();
    logic [31:0] status;
    while (reduced_pointer + stationary_pointer == 0) begin
      pin_align();
    end
    cfg_align();
    read_register(ADDR_STATUS, status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %h during a run", status));
    end
  endtask

  task automatic run_case(input int ids, input int fo);
    start_run(ids, fo);
    check_running();
    finish_run();
    $display("RESULT %s: %0d ID words, %0d reduced and %0d stationary records checked, cycles %0d to %0d",
             case_name, id_pointer, reduced_pointer, stationary_pointer, run_start_edge, last_record_edge);
  endtask

  // UNSTALLED LATENCY
  // Latency counts from the edge that accepts an ID word to the first cycle its record is on fo_valid.
  // With id_valid held high, every stall shows as id_ready low within two cycles, so a record met no stall
  // when id_ready stayed high from its accept to two cycles after it was presented, all before the last word.
  // Such a record presented before the first stationary record had no record waiting ahead of it in the FIFO.
  function automatic logic met_no_stall(input int record);
    logic clean;
    clean = pair_present_edge[record] + 2 < last_accept_edge;
    for (int e = pair_accept_edge[record]; e <= pair_present_edge[record] + 2 && e < MAX_EDGES; e++) begin
      clean = clean && id_ready_history[e];
    end
    return clean;
  endfunction

  function automatic void unstalled_latency(output int chosen, output int largest, output int chosen_pipeline,
                                            output int largest_pipeline, output int largest_all);
    int latency;
    chosen = 0;
    largest = 0;
    chosen_pipeline = 0;
    largest_pipeline = 0;
    largest_all = 0;
    for (int i = 0; i < pair_words && i < MAX_REDUCED; i++) begin
      latency = pair_present_edge[i] - pair_accept_edge[i];
      if (latency > largest_all) begin
        largest_all = latency;
      end
      if (met_no_stall(i)) begin
        chosen = chosen + 1;
        if (latency > largest) begin
          largest = latency;
        end
        if (first_stationary_edge < 0 || pair_present_edge[i] < first_stationary_edge) begin
          chosen_pipeline = chosen_pipeline + 1;
          if (latency > largest_pipeline) begin
            largest_pipeline = latency;
          end
        end
      end
    end
  endfunction

  // WORKLOAD FIGURES
  task automatic report_workload();
    logic [31:0] tiles;
    int          latency_max;
    int          latency_pipeline;
    int          latency_all;
    int          chosen;
    int          chosen_pipeline;
    real         slots;
    cfg_align();
    read_register(ADDR_TILES, tiles);
    $display("FIGURE tiles %0d", tiles);
    slots = real'(N_TILES) * real'(pair_words);
    $display("FIGURE pairs_per_cycle %0.4f", slots / real'(all_words));
    $display("FIGURE pairs_per_cycle_streaming %0.4f", slots / real'(last_accept_edge - first_accept_edge + 1));
    unstalled_latency(chosen, latency_max, chosen_pipeline, latency_pipeline, latency_all);
    if (chosen == 0) begin
      fail("no record met no stall, latency not measured");
    end else begin
      $display("RESULT latency: %0d of %0d records met no stall, largest %0d cycles; %0d of them ahead of the first stationary record, largest %0d cycles",
               chosen, pair_words, latency_max, chosen_pipeline, latency_pipeline);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (chosen_pipeline > 0) begin
        $display("FIGURE latency_pipeline_cycles %0d", latency_pipeline);
      end
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("unstalled latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
      end
    end
    $display("FIGURE latency_stalled_cycles %0d", latency_all);
  endtask

  // TESTS
  task automatic test_workload();
    set_up_case("workload");
    run_case(ID_STEADY, FO_ALWAYS);
    report_workload();
  endtask

  // One word is offered in every cycle, and fo_ready falls in random bursts, many of them long enough to fill
  // the FIFO to its threshold. Each seed streams the whole workload case against its unstalled expected records.
  task automatic test_stalls();
    set_up_case("workload");
    for (int pass = 0; pass < seed_count; pass++) begin
      random_state = 32'h2545f491 ^ (seed + pass);
      fo_run_length = 0;
      fo_run_level = 1'b0;
      run_case(ID_STEADY, FO_BURSTS);
      report_stalls(seed + pass);
    end
  endtask

  // With a word offered in every cycle the skid buffer's head stays full from the second accepted word until
  // the end-of-frame word, and id_ready is then the stall register delayed by one cycle. The bench counts the stall from
  // id_ready over that window, so that the figure holds on netlists too; a build with NBE_STALL_PROBE also
  // reads the register itself and compares the two in every cycle.
  task automatic report_stalls(input int pass_seed);
    int  window;
    int  stalled;
    int  low;
    real fraction;
    window = last_accept_edge - first_accept_edge - 2;
    stalled = 0;
    for (int e = first_accept_edge + 2; e < last_accept_edge; e++) begin
      if (!id_ready_history[e]) begin
        stalled = stalled + 1;
      end
    end
    low = last_record_fo_low - run_start_fo_low;
    fraction = real'(stalled) / real'(window);
    $display("RESULT stalls, seed %0d: stall high in %0d of %0d cycles from the second ID word to the end of frame (%0.1f%%), fo_ready low in %0d cycles",
             pass_seed, stalled, window, 100.0 * fraction, low);
`ifdef NBE_STALL_PROBE
    begin
      int run_cycles;
      int run_stalled;
      int differ;
      run_cycles = 0;
      run_stalled = 0;
      differ = 0;
      for (int e = run_start_edge; e <= last_record_edge; e++) begin
        run_cycles = run_cycles + 1;
        if (stall_history[e]) begin
          run_stalled = run_stalled + 1;
        end
      end
      for (int e = first_accept_edge + 1; e < last_accept_edge - 1; e++) begin
        if (stall_history[e] == id_ready_history[e + 1]) begin
          differ = differ + 1;
        end
      end
      $display("RESULT stalls, seed %0d: stall register high in %0d of %0d run cycles (%0.1f%%), %0d window cycles where id_ready is not the delayed stall",
               pass_seed, run_stalled, run_cycles, 100.0 * real'(run_stalled) / real'(run_cycles), differ);
      if (differ != 0) begin
        fail_result($sformatf("seed %0d: id_ready is not the delayed stall register in %0d cycles, the port count is not the stall", pass_seed, differ));
      end
    end
`else
    $display("RESULT stalls, seed %0d: stall register not probed in this build", pass_seed);
`endif
    $display("RESULT stalls, seed %0d: %0d reduced and %0d stationary records checked bit for bit against the unstalled workload's expected records",
             pass_seed, reduced_pointer, stationary_pointer);
    if (fraction < STALL_LOW || fraction > STALL_HIGH) begin
      fail_result($sformatf("seed %0d: stall high in %0.1f%% of the window, outside %0.0f%% to %0.0f%%", pass_seed, 100.0 * fraction,
                     100.0 * STALL_LOW, 100.0 * STALL_HIGH));
    end
  endtask

  // First run: steady stream, measured preload gap, then fo_ready held low until id_ready stays low.
  // Second run (count1000): one fo_ready window per group boundary, swept across both preload edges.
  // Third run: long fo_ready stretches against ID bursts.
  // Last runs (dense, dense_three): latency of the records that met no stall after fo_ready pauses.
  task automatic test_backpressure();
    int accepted;
    int ready_cycles;
    int held_edge;
    int preload_start;
    int preload_length;
    int fifo_delay;
    int largest;
    int largest_sweep;
    int group_end;
    set_up_case("workload");

    start_run(ID_STEADY, FO_ALWAYS);
    while (group_ends < 2 || core_edges < group_end_edge[1] + 80) begin
      pin_align();
    end
    preload_start = first_low_after(group_end_edge[1] + 1) - group_end_edge[1];
    preload_length = first_high_after(group_end_edge[1] + preload_start) - group_end_edge[1] - preload_start;
    while (!steady_point()) begin
      pin_align();
    end
    held_edge = core_edges;
    fo_policy = FO_HELD;
    core_wait(300);
    fifo_delay = first_low_after(held_edge) - held_edge;
    accepted = all_words;
    ready_cycles = 0;
    for (int i = 0; i < 100; i++) begin
      pin_align();
      if (id_ready_history[core_edges - 1]) begin
        ready_cycles = ready_cycles + 1;
      end
    end
    if (all_words != accepted || ready_cycles != 0) begin
      fail($sformatf("after 300 cycles of fo_ready low, id_ready high in %0d of 100 cycles, %0d more words", ready_cycles, all_words - accepted));
    end
    $display("RESULT preload: id_ready falls %0d cycles after a group's last word is accepted and stays low %0d cycles", preload_start, preload_length);
    $display("RESULT fo_ready held low: id_ready falls after %0d cycles, %0d ID words accepted, %0d records taken", fifo_delay, all_words, reduced_pointer + stationary_pointer);
    if (preload_start <= 0 || preload_start > 40 || preload_length <= 0 || preload_length > 200 || fifo_delay <= 0 || fifo_delay > 250) begin
      fail("preload or FIFO stall not seen on id_ready, windows cannot be placed");
    end
    fo_policy = FO_ALWAYS;
    finish_run();
    $display("RESULT %s held: %0d ID words, %0d reduced and %0d stationary records checked", case_name, id_pointer, reduced_pointer, stationary_pointer);

    set_up_case("count1000");
    set_up_windows(preload_start, preload_length);
    start_run(ID_STEADY, FO_WINDOWS);
    finish_run();
    $display("RESULT %s windows: %0d ID words, %0d reduced and %0d stationary records checked, %0d windows",
             case_name, id_pointer, reduced_pointer, stationary_pointer, fo_window_next);
    report_windows(preload_start, preload_length);

    set_up_case("workload");
    run_case(ID_BURSTS, FO_STRETCHES);
    $display("RESULT stretches: fo_ready low in %0d cycles", fo_low_cycles);

    // pauses that fill the FIFO
    set_up_case("dense");
    latency_after_pause("after the 60th pair word", 60, 0, 40, largest);
    latency_after_pause("after the 60th pair word", 60, 0, 12, largest);
    latency_after_pause("after the 60th pair word", 60, 0, 20, largest);
    latency_after_pause("after the 60th pair word", 60, 0, 100, largest);
    latency_after_pause("after the 60th pair word", 60, 0, 300, largest);

    // short pauses inside a group
    largest_sweep = 0;
    for (int low_cycles = 5; low_cycles <= 12; low_cycles++) begin
      latency_after_pause("after the 100th pair word", 100, 0, low_cycles, largest);
      largest_sweep = largest > largest_sweep ? largest : largest_sweep;
    end
    $display("RESULT dense, fo_ready low 5 to 12 cycles after the 100th pair word: largest unstalled latency %0d cycles", largest_sweep);

    // pauses inside a preload stall
    set_up_case("dense_three");
    group_end = group_pair_words(2);
    largest_sweep = 0;
    for (int delay = 8; delay <= 13; delay++) begin
      latency_after_pause($sformatf("from %0d cycles after the second group's last word", delay), group_end, delay, 12, largest);
      largest_sweep = largest > largest_sweep ? largest : largest_sweep;
    end
    $display("RESULT dense_three, fo_ready low 12 cycles from 8 to 13 cycles after the second group's last word: largest unstalled latency %0d cycles",
             largest_sweep);
    fo_pause_after = -1;
    fo_pause_delay = 0;
  endtask

  // A word in every cycle, and fo_ready low for low_cycles from delay cycles after the given pair word is accepted.
  // A pause of a few cycles, or one inside a preload stall, can leave the FIFO above DRAIN_ROOM and below its
  // threshold, and a long one fills it. Either way no more than DRAIN_ROOM records may wait ahead of the dense
  // stream once fo_ready is high again, so every record that met no stall is held to the derived latency.
  task automatic latency_after_pause(input string trigger, input int pair_word, input int delay, input int low_cycles,
                                     output int largest);
    string pause;
    int    chosen;
    int    chosen_pipeline;
    int    largest_pipeline;
    int    largest_all;
    int    over;
    int    late;
    fo_pause_after = pair_word;
    fo_pause_delay = delay;
    fo_pause_length = low_cycles;
    run_case(ID_STEADY, FO_PAUSE);
    pause = $sformatf("%s, fo_ready low %0d cycles %s", case_name, low_cycles, trigger);
    unstalled_latency(chosen, largest, chosen_pipeline, largest_pipeline, largest_all);
    over = 0;
    late = 0;
    for (int i = 0; i < pair_words && i < MAX_REDUCED; i++) begin
      if (pair_present_edge[i] - pair_accept_edge[i] > LATENCY_DERIVED) begin
        if (met_no_stall(i)) begin
          over = over + 1;
        end
        if (pair_accept_edge[i] > fo_pause_start + low_cycles) begin
          late = late + 1;
        end
      end
    end
    $display("RESULT %s: %0d of %0d records met no stall, largest %0d cycles, %0d of them over %0d; %0d records over %0d accepted after fo_ready rose",
             pause, chosen, pair_words, largest, over, LATENCY_DERIVED, late, LATENCY_DERIVED);
    if (chosen == 0) begin
      fail_result($sformatf("%s: no record met no stall, latency not measured", pause));
    end else if (largest > LATENCY_DERIVED) begin
      fail_result($sformatf("%s: %0d records that met no stall took up to %0d cycles, over the derived %0d (limit %0d)", pause, over,
                            largest, LATENCY_DERIVED, LATENCY_LIMIT));
    end
  endtask

  // Pair words in the first groups of the case, so that a pause can follow a group's last word.
  function automatic int group_pair_words(input int groups);
    int pairs;
    int ends;
    pairs = 0;
    ends = 0;
    for (int i = 0; i < id_count && ends < groups; i++) begin
      if (!id_words[i][ID_EMPTY]) begin
        pairs = pairs + 1;
      end
      if (id_words[i][ID_EOG]) begin
        ends = ends + 1;
      end
    end
    return pairs;
  endfunction

  // id_ready high for the last 30 cycles and at least 30 words before the group's last word.
  function automatic logic steady_point();
    for (int e = core_edges - 30; e < core_edges; e++) begin
      if (!id_ready_history[e]) begin
        return 1'b0;
      end
    end
    for (int i = id_pointer; i < id_pointer + 30; i++) begin
      if (i >= id_count || id_words[i][ID_EOG]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A preload alone holds id_ready low from preload_start cycles after the group's last word for preload_length
  // cycles. A FIFO stall that meets the preload's first cycle starts the low interval earlier or delays the
  // group's last word; one that meets its last cycle stretches the interval.
  task automatic report_windows(input int preload_start, input int preload_length);
    int    low_start;
    int    low_length;
    int    met_start;
    int    met_end;
    string starts;
    string lengths;
    met_start = 0;
    met_end = 0;
    for (int family = 0; family < 2; family++) begin
      starts = "";
      lengths = "";
      for (int k = family; k + 1 < group_ends && k < MAX_STATIONARY; k = k + 2) begin
        low_start = first_low_after(group_end_edge[k] + 1);
        low_length = first_high_after(low_start) - low_start;
        low_start = low_start - group_end_edge[k];
        starts = {starts, $sformatf(" %0d", low_start)};
        lengths = {lengths, $sformatf(" %0d", low_length)};
        if (family == 0 && (low_start != preload_start || low_length != preload_length)) begin
          met_start = met_start + 1;
        end
        if (family == 1 && low_length > preload_length) begin
          met_end = met_end + 1;
        end
      end
      $display("RESULT windows at %s boundaries: id_ready low from cycle%s", family == 0 ? "even" : "odd", starts);
      $display("RESULT windows at %s boundaries: for%s cycles", family == 0 ? "even" : "odd", lengths);
    end
    $display("RESULT windows: %0d boundaries with the preload interval moved at its start, %0d stretched at its end", met_start, met_end);
    if (met_start == 0 || met_end == 0) begin
      fail("the fo_ready windows moved no preload interval");
    end
  endtask

  function automatic int first_low_after(input int first);
    for (int e = first; e < core_edges && e < MAX_EDGES; e++) begin
      if (!id_ready_history[e]) begin
        return e;
      end
    end
    return first - 1000;
  endfunction

  function automatic int first_high_after(input int first);
    for (int e = first; e < core_edges && e < MAX_EDGES; e++) begin
      if (id_ready_history[e]) begin
        return e;
      end
    end
    return first - 1000;
  endfunction

  // The bench cannot see the stall, so it moves the FIFO threshold crossing across each preload edge.
  // At even boundaries fo_ready falls 13 cycles before to 3 cycles after the group's last word is accepted
  // and stays low 16 cycles, long enough to fill the FIFO to its threshold. At odd boundaries it falls when
  // the preload starts and rises between 5 cycles before and 11 cycles after the preload ends, with the
  // FIFO filled by the drain. Each step is one cycle. A window that starts before the group's last word is
  // triggered by an earlier word of the steady stream.
  task automatic set_up_windows(input int preload_start, input int preload_length);
    int offset;
    int step;
    int previous;
    fo_window_count = 0;
    previous = -1;
    for (int i = 0; i < id_count - 1; i++) begin
      if (id_words[i][ID_EOG] && fo_window_count < MAX_STATIONARY) begin
        step = (fo_window_count / 2) % 17;
        if (fo_window_count % 2 == 0) begin
          offset = step - 13;
          fo_window_length[fo_window_count] = 16;
        end else begin
          offset = preload_start - 1;
          fo_window_length[fo_window_count] = preload_length - 5 + step;
        end
        if (offset < 0) begin
          fo_window_trigger[fo_window_count] = i + offset;
          fo_window_delay[fo_window_count] = 0;
        end else begin
          fo_window_trigger[fo_window_count] = i;
          fo_window_delay[fo_window_count] = offset;
        end
        if (fo_window_trigger[fo_window_count] <= previous) begin
          fo_window_trigger[fo_window_count] = previous + 1;
        end
        previous = fo_window_trigger[fo_window_count];
        fo_window_count = fo_window_count + 1;
      end
    end
  endtask

  task automatic test_case_run(input string name, input int ids, input int fo);
    set_up_case(name);
    run_case(ids, fo);
  endtask

  task automatic test_edges();
    test_case_run("edges", ID_STEADY, FO_ALWAYS);
    test_case_run("boundaries", ID_STEADY, FO_ALWAYS);
    test_case_run("masks", ID_STEADY, FO_ALWAYS);
  endtask

  task automatic test_short_groups();
    set_up_case("short_groups");
    run_case(ID_STEADY, FO_ALWAYS);
    run_case(ID_GAPS, FO_HALF);
  endtask

  // RESET HELPERS
  // The edge after the reset pin falls still completes the transfers of its cycle.
  task automatic after_first_reset_edge();
    pin_align();
    records_expected = 1'b0;
    id_enable = 1'b0;
    fo_pending = 1'b0;
    ports_held = 1'b1;
    no_run = 1'b1;
  endtask

  // Ready must be seen on the second or third edge after the reset pin rises, and on the first with test_mode high.
  function automatic void check_ready_rise(input string name, input int edge_count, input logic seen);
    int first;
    int last;
    first = test_mode ? 1 : 2;
    last = test_mode ? 1 : 3;
    if (!seen) begin
      fail($sformatf("%s never rose", name));
    end else begin
      $display("RESULT %s rose on edge %0d after the reset pin, test_mode %b", name, edge_count, test_mode);
      if (edge_count < first || edge_count > last) begin
        fail($sformatf("%s rose on edge %0d after the reset pin, expected %0d to %0d", name, edge_count, first, last));
      end
    end
  endfunction

  // SHORT RESET PULSES
  // Edge 0 is a cfg_clk edge. With test_mode low the pin rises again before edge 1, and the synchronizer still
  // resets at edges 1 and 2. With test_mode high the pin is held low across edges 1 and 2, the shortest reset
  // allowed in that mode. Returns at the pin point after edge 2.
  task automatic short_pulse(input logic configuration, output int rise_edge, output int rise_cfg_edge);
    string pin;
    pin = configuration ? "cfg_rst_n" : "rst_n";
    pin_align_cfg();
    if (configuration) begin
      cfg_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    if (!test_mode) begin
      #((period_ps / 2) * 1ps);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      rise_edge = core_edges;
      rise_cfg_edge = cfg_edges;
    end
    after_first_reset_edge();
    pin_align();
    if (test_mode) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      rise_edge = core_edges;
      rise_cfg_edge = cfg_edges;
      $display("RESULT %s low across edges %0d and %0d with test_mode 1", pin, core_edges - 1, core_edges);
    end else begin
      $display("RESULT %s low for half a cycle after edge %0d with test_mode 0", pin, core_edges - 2);
    end
  endtask

  // Mid-traffic pulse of rst_n, a load and a table read in the first cycle after edge 2, then a complete run.
  task automatic short_core_reset(input logic bypass, input logic [11:0] table_address, input logic [31:0] table_value);
    logic [31:0] data;
    logic [1:0]  response;
    int          rise_edge;
    int          rise_cfg_edge;
    pin_align();
    test_mode = bypass;
    start_run(ID_STEADY, FO_ALWAYS);
    while (reduced_pointer < reduced_count / 2) begin
      pin_align();
    end
    short_pulse(1'b0, rise_edge, rise_cfg_edge);

    ld_forbidden = 1'b0;
    offer_first_load();
    #((core_drive_ps - pin_ps) * 1ps);
    fork
      begin
        axi_read(table_address, data, response);
        if (!((response === SLVERR && data === 32'h0) || (response === OKAY && data === table_value))) begin
          fail($sformatf("table read in the first cycle after a short core reset gave %h %b", data, response));
        end
      end
      begin
        pin_align();
        ports_held = 1'b0;
        wait_first_load(rise_edge);
      end
    join
    check_ready_rise("ld_ready after a short core reset", ld_last_accept_edge - 1 - rise_edge, ld_pointer == 1);
    ld_enable = 1'b0;
    cfg_align();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, {16'h0, run_count_before}, OKAY);
    read_expect(table_address, table_value, OKAY);

    run_case(ID_STEADY, FO_ALWAYS);
    pin_align();
    test_mode = 1'b0;
  endtask

  // Mid-traffic pulse of cfg_rst_n, a register write and a load in the first cycle after edge 2, then a
  // complete run after rewriting the registers.
  task automatic short_cfg_reset(input logic bypass, input logic [11:0] first_address, input logic [31:0] first_value);
    logic [1:0] response;
    int         rise_edge;
    int         rise_cfg_edge;
    pin_align();
    test_mode = bypass;
    start_run(ID_STEADY, FO_ALWAYS);
    while (reduced_pointer < reduced_count / 2) begin
      pin_align();
    end
    short_pulse(1'b1, rise_edge, rise_cfg_edge);

    axi_held = 1'b1;
    ld_forbidden = 1'b0;
    offer_first_load();
    #((core_drive_ps - pin_ps) * 1ps);
    fork
      begin
        axi_write(first_address, first_value, 4'hF, response);
        if (response !== OKAY) begin
          fail($sformatf("write in the first cycle after a short configuration reset answered %b", response));
        end
        check_ready_rise("awready after a short configuration reset", aw_ready_edge - rise_cfg_edge, aw_ready_edge >= 0);
      end
      begin
        pin_align();
        ports_held = 1'b0;
        wait_first_load(rise_edge);
      end
      begin
        pin_align_cfg();
        if (!test_mode) begin
          pin_align_cfg();
        end
        axi_held = 1'b0;
      end
    join
    check_ready_rise("ld_ready after a short configuration reset", ld_last_accept_edge - 1 - rise_edge, ld_pointer == 1);
    ld_enable = 1'b0;

    cfg_align();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, 32'h0, OKAY);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      read_expect(config_address(i), config_address(i) == first_address ? first_value : 32'h0, OKAY);
    end

    write_case_registers(1'b0);
    run_case(ID_STEADY, FO_ALWAYS);
    pin_align();
    test_mode = 1'b0;
  endtask

  // SINGLE-EDGE CORE RESET
  // With test_mode high, rst_n is low across edge J alone, in the opening stall of a run that is offered no ID
  // word, so no tile holds a valid slot. The control logic is live again at edge J + 1, while the run request
  // is still set and the report to the registers has not risen yet, so only the first report flop keeps the
  // core from taking the aborted run again there.
  task automatic single_edge_core_reset(input logic on_cfg_edge);
    logic [31:0] count;
    logic [31:0] status;
    logic [1:0]  response;
    logic        cfg_phase;
    string       phase;
    int          write_edge;
    int          ready_edge;
    int          reset_edge;
    int          ready_after;
    int          waited;
    pin_align();
    test_mode = 1'b1;

    // Run taken with no ID word
    cfg_align();
    read_register(ADDR_RUN_COUNT, count);
    run_count_before = count[15:0];
    clear_run_tracking();
    no_run = 1'b0;
    write_edge = core_edges;
    axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("START answered %b", response));
    end
    ld_forbidden = 1'b1;
    waited = 0;
    while (id_ready !== 1'b1) begin
      @(posedge clk);
      #(core_sample_ps * 1ps);
      waited = waited + 1;
      if (waited > 40) begin
        fatal("id_ready never rose after START");
      end
    end

    // Pulse across edge J
    pin_align_cfg();
    if (on_cfg_edge) begin
      pin_align();
    end
    rst_n = 1'b0;
    ld_forbidden = 1'b0;
    after_first_reset_edge();
    rst_n = 1'b1;
    reset_edge = core_edges;
    cfg_phase = cfg_clk;
    phase = cfg_phase ? "a cfg_clk edge" : "between cfg_clk edges";
    ready_edge = first_high_after(write_edge);
    $display("RESULT rst_n low across edge %0d alone (%s) with test_mode 1, %0d edges after id_ready rose",
             reset_edge, phase, reset_edge - ready_edge);
    if (cfg_phase !== on_cfg_edge) begin
      fail_result($sformatf("single-edge pulse at edge %0d in the wrong cfg_clk phase", reset_edge));
    end

    // Load in the first cycle after the pulse
    offer_first_load();
    pin_align();
    ports_held = 1'b0;
    wait_first_load(reset_edge);
    check_ready_rise("ld_ready after a single-edge core reset", ld_last_accept_edge - 1 - reset_edge, ld_pointer == 1);
    ld_enable = 1'b0;

    // Registers once the reset is seen
    cfg_align();
    waited = 0;
    do begin
      read_register(ADDR_STATUS, status);
      waited = waited + 1;
      if (waited > 50) begin
        fatal("STATUS.CORE_RESET stays 1");
      end
    end while (status[1]);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, {16'h0, run_count_before}, OKAY);
    core_wait(40);

    ready_after = 0;
    for (int e = reset_edge; e < core_edges; e++) begin
      if (id_ready_history[e]) begin
        ready_after = ready_after + 1;
      end
    end
    $display("RESULT after the single-edge core reset: STATUS %h, id_ready high in %0d of %0d cycles", status, ready_after,
             core_edges - reset_edge);
    if (ready_after != 0) begin
      fail_result($sformatf("id_ready high in %0d cycles after rst_n was low across edge %0d alone (%s), so the aborted run started again",
                            ready_after, reset_edge, phase));
    end

    run_case(ID_STEADY, FO_ALWAYS);
    pin_align();
    test_mode = 1'b0;
  endtask

  task automatic offer_first_load();
    ld_queue[0] = atom_words[0];
    ld_count = 1;
    ld_pointer = 0;
    ld_enable = 1'b1;
  endtask

  task automatic wait_first_load(input int rise_edge);
    while (ld_pointer < 1 && core_edges - rise_edge < 40) begin
      @(posedge clk);
      #(pin_ps * 1ps);
    end
  endtask

  function automatic logic [11:0] first_table_address(input logic [11:0] base);
    for (int i = 0; i < reg_count; i++) begin
      if (reg_words[2*i][11:8] == base[11:8]) begin
        return reg_words[2*i][11:0];
      end
    end
    return base;
  endfunction

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] saved [0:CONFIG_COUNT-1];
    logic [31:0] table_value;
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] table_address;
    int          rise_edge;
    set_up_case("small");
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      saved[i] = case_value(config_address(i), 32'h0);
    end
    table_address = first_table_address(ADDR_LJ);
    table_value = case_value(table_address, 32'h0);

    // Mid-traffic reset
    start_run(ID_STEADY, FO_ALWAYS);
    while (reduced_pointer < reduced_count / 2) begin
      pin_align();
    end
    pin_align_cfg();
    rst_n = 1'b0;
    after_first_reset_edge();
    cfg_align();
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    read_expect(ADDR_RUN_COUNT, {16'h0, run_count_before}, OKAY);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      read_expect(config_address(i), saved[i], OKAY);
    end
    write_expect(ADDR_BOX_X, saved[1], OKAY);
    write_expect(table_address, table_value ^ 32'h0000_1555, SLVERR);
    read_expect(table_address, 32'h0, SLVERR);
    read_expect(ADDR_NBFIX, 32'h0, SLVERR);
    write_expect(ADDR_CTRL, 32'h1, SLVERR);

    // Release with a load and a table read in the first cycle
    pin_align_cfg();
    ld_forbidden = 1'b0;
    ports_held = 1'b0;
    rst_n = 1'b1;
    rise_edge = core_edges;
    offer_first_load();
    #((core_drive_ps - pin_ps) * 1ps);
    fork
      begin
        axi_read(table_address, data, response);
        if (!((response === SLVERR && data === 32'h0) || (response === OKAY && data === table_value))) begin
          fail($sformatf("table read in the first cycle after the core reset gave %h %b", data, response));
        end
        $display("RESULT table read in the first cycle after the core reset answered %b", response);
      end
      wait_first_load(rise_edge);
    join
    check_ready_rise("ld_ready after the core reset", ld_last_accept_edge - 1 - rise_edge, ld_pointer == 1);
    ld_enable = 1'b0;
    cfg_align();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, {16'h0, run_count_before}, OKAY);
    read_expect(table_address, table_value, OKAY);

    // Complete run on the kept contents
    run_case(ID_STEADY, FO_ALWAYS);

    // Run end just before a reset
    run_end_resets();

    // Load at the first edge of the reset
    load_at_reset_edge(1'b0, 1'b0);
    load_at_reset_edge(1'b0, 1'b1);

    // Table accesses still open when the reset arrives
    open_access_reset(table_address, 1'b1);
    open_access_reset(table_address, 1'b0);
    write_expect(table_address, table_value, OKAY);
    read_expect(table_address, table_value, OKAY);

    // Shortest pulses in each mode
    short_core_reset(1'b0, table_address, table_value);
    short_core_reset(1'b1, table_address, table_value);

    // Single-edge pulses with test_mode high and no valid slot
    single_edge_core_reset(1'b0);
    single_edge_core_reset(1'b1);
  endtask

  // RUN END AND CORE RESET
  // The reset falls after edge E, E + 1 and E + 2, so that both cfg_clk phases meet it. A pause in the ID
  // stream tries to move edge E itself.
  task automatic run_end_resets();
    logic [1:0] phases;
    logic       phase;
    phases = 2'b00;
    for (int after_end = 0; after_end < 3; after_end++) begin
      run_end_reset(0, after_end, phase);
      phases[phase] = 1'b1;
    end
    run_end_reset(3, 0, phase);
    phases[phase] = 1'b1;
    if (phases != 2'b11) begin
      fail_result($sformatf("a core reset met the run end in cfg_clk phases %b only", phases));
    end
  endtask

  // Edge E is the one after which ld_ready is first seen high. rst_n falls in the low phase of clk after edge
  // E + after_end, stays low for three cycles, and RUN_COUNT must then have counted the run.
  task automatic run_end_reset(input int pause, input int after_end, output logic cfg_phase);
    logic [31:0] status;
    logic [31:0] count;
    int          waited;
    int          end_edge;
    logic        cfg_end_phase;
    start_run(ID_STEADY, FO_ALWAYS);
    id_pause_at = id_count / 2;
    id_pause_length = pause;
    wait_records();
    waited = 0;
    do begin
      @(posedge clk);
      #(core_sample_ps * 1ps);
      waited = waited + 1;
      if (waited > 400) begin
        fatal("ld_ready never rose after the last record");
      end
    end while (ld_ready !== 1'b1);
    end_edge = core_edges;
    cfg_end_phase = cfg_clk;
    for (int i = 0; i < after_end; i++) begin
      @(posedge clk);
      #(core_sample_ps * 1ps);
    end
    cfg_phase = cfg_clk;
    #((period_ps / 20) * 1ps);
    rst_n = 1'b0;
    ld_forbidden = 1'b0;
    after_first_reset_edge();
    core_wait(2);
    #((period_ps * 7 / 10) * 1ps);
    rst_n = 1'b1;
    ports_held = 1'b0;
    if (id_pointer != id_count || reduced_pointer != reduced_count || stationary_pointer != stationary_count) begin
      fail($sformatf("run before the core reset incomplete: %0d of %0d ID words, %0d of %0d reduced, %0d of %0d stationary",
                     id_pointer, id_count, reduced_pointer, reduced_count, stationary_pointer, stationary_count));
    end

    cfg_align();
    waited = 0;
    do begin
      read_register(ADDR_STATUS, status);
      waited = waited + 1;
      if (waited > 50) begin
        fatal("STATUS.CORE_RESET stays 1");
      end
    end while (status[1]);
    read_register(ADDR_RUN_COUNT, count);
    $display("RESULT run end at edge E = %0d (%s cfg_clk edge), ID pause %0d, rst_n low after edge E + %0d (%s cfg_clk edge): STATUS %h, RUN_COUNT %0d, %0d before the run",
             end_edge, cfg_end_phase ? "a" : "no", pause, after_end, cfg_phase ? "a" : "no", status, count, run_count_before);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after a run that ended before a core reset", status));
    end
    if (count[15:0] !== run_count_before + 16'd1) begin
      fail_result($sformatf("RUN_COUNT %0d after a run that ended at edge E with rst_n falling after edge E + %0d (%s cfg_clk edge), expected %0d",
                     count, after_end, cfg_phase ? "a" : "no", run_count_before + 16'd1));
    end
  endtask

  // LOAD AT THE FIRST RESET EDGE
  // The store copy of a streamed atom is spoiled first. The case's word is then offered so that its transfer
  // is the reset's first clk edge, and only that load can make the next run's forces match.
  task automatic load_at_reset_edge(input logic configuration, input logic late);
    logic [STORE_BITS-1:0] good;
    logic [31:0]           status;
    string                 pin;
    int                    victim;
    int                    index;
    int                    reset_edge;
    int                    waited;
    int                    errors_before;
    logic                  cfg_phase;
    pin = configuration ? "cfg_rst_n" : "rst_n";
    victim = meeting_victim();
    good = atom_words[victim];
    index = int'(good[BC_INDEX +: ATOM_INDEX_BITS]);
    ld_queue[0] = spoil(good);
    ld_count = 1;
    ld_pointer = 0;
    ld_enable = 1'b1;
    while (ld_pointer < 1) begin
      pin_align();
    end
    ld_enable = 1'b0;
    ld_queue[0] = good;
    ld_pointer = 0;

    pin_align_cfg();
    if (late) begin
      pin_align();
    end
    if (ld_ready !== 1'b1) begin
      fail($sformatf("ld_ready low before the load that meets the %s reset", pin));
    end
    ld_enable = 1'b1;
    #((period_ps / 2) * 1ps);
    if (configuration) begin
      cfg_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    after_first_reset_edge();
    reset_edge = core_edges;
    cfg_phase = cfg_clk;
    ld_enable = 1'b0;
    core_wait(3);
    if (ld_pointer != 1 || ld_last_accept_edge != reset_edge) begin
      fail_result($sformatf("the load of atom %0d was not transferred at the first edge of the %s reset", index, pin));
    end
    ports_held = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("RESULT load of atom %0d transferred at edge %0d, the first edge of %s low (cfg_clk %s edge)", index, reset_edge, pin,
             cfg_phase ? "on a" : "between");

    cfg_align();
    waited = 0;
    do begin
      read_register(ADDR_STATUS, status);
      waited = waited + 1;
      if (waited > 50) begin
        fatal("STATUS.CORE_RESET stays 1");
      end
    end while (status[1]);
    if (configuration) begin
      write_case_registers(1'b0);
    end
    errors_before = errors;
    run_case(ID_STEADY, FO_ALWAYS);
    if (errors != errors_before) begin
      fail_result($sformatf("the load of atom %0d taken at the first edge of the %s reset was not written to the atom store", index, pin));
    end

    // Restore the case's word
    ld_pointer = 0;
    ld_enable = 1'b1;
    while (ld_pointer < 1) begin
      pin_align();
    end
    ld_enable = 1'b0;
  endtask

  // A table access accepted before a core reset and still open when it arrives answers SLVERR.
  task automatic open_access_reset(input logic [11:0] address, input logic is_write);
    logic [31:0] data;
    logic [1:0]  response;
    logic        answered;
    cfg_align();
    if (is_write) begin
      axi_write_request(address, 32'h0, 4'hF);
    end else begin
      axi_read_request(address);
    end
    answered = is_write ? (axil_bvalid === 1'b1) : (axil_rvalid === 1'b1);
    rst_n = 1'b0;
    if (is_write) begin
      axi_write_response(response);
      data = 32'h0;
    end else begin
      axi_read_response(data, response);
    end
    if (answered) begin
      fail($sformatf("%s of %h answered before the reset arrived, so the open-access rule was not exercised", is_write ? "write" : "read", address));
    end else if (response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("open %s of %h under a core reset answered %h %b", is_write ? "write" : "read", address, data, response));
    end
    pin_align_cfg();
    rst_n = 1'b1;
    core_wait(6);
  endtask

  // CONFIGURATION RESET
  task automatic test_cfg_reset();
    logic [31:0] first_value;
    logic [11:0] first_address;
    int          rise_edge;
    int          core_rise_edge;
    logic [1:0]  response;
    set_up_case("small");
    first_address = ADDR_BOX_X;
    first_value = case_value(first_address, 32'h0);

    // Mid-traffic reset
    start_run(ID_STEADY, FO_ALWAYS);
    while (reduced_pointer < reduced_count / 2) begin
      pin_align();
    end
    pin_align_cfg();
    cfg_rst_n = 1'b0;
    after_first_reset_edge();
    pin_align_cfg();
    axi_held = 1'b1;
    core_wait(40);

    // Release with a register write and a load in the first cycle
    pin_align_cfg();
    ld_forbidden = 1'b0;
    ports_held = 1'b0;
    axi_held = 1'b0;
    cfg_rst_n = 1'b1;
    rise_edge = cfg_edges;
    core_rise_edge = core_edges;
    offer_first_load();
    #((core_drive_ps - pin_ps) * 1ps);
    fork
      begin
        axi_write(first_address, first_value, 4'hF, response);
        if (response !== OKAY) begin
          fail($sformatf("write in the first cycle after the configuration reset answered %b", response));
        end
        check_ready_rise("awready after the configuration reset", aw_ready_edge - rise_edge, aw_ready_edge >= 0);
      end
      wait_first_load(core_rise_edge);
    join
    check_ready_rise("ld_ready after the configuration reset", ld_last_accept_edge - 1 - core_rise_edge, ld_pointer == 1);
    ld_enable = 1'b0;

    cfg_align();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, 32'h0, OKAY);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      read_expect(config_address(i), config_address(i) == first_address ? first_value : 32'h0, OKAY);
    end

    // Complete run on the kept SRAM contents
    write_case_registers(1'b0);
    run_case(ID_STEADY, FO_ALWAYS);

    // Load at the first edge of the reset
    load_at_reset_edge(1'b1, 1'b0);
    load_at_reset_edge(1'b1, 1'b1);

    // Shortest pulses in each mode
    short_cfg_reset(1'b0, first_address, first_value);
    short_cfg_reset(1'b1, first_address, first_value);
  endtask

  // ACCESS RULES
  task automatic test_access();
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [11:0] address;
    logic [11:0] lj_address;
    logic [11:0] nbfix_address;

    // Reset values
    cfg_align();
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_RUN_COUNT, 32'h0, OKAY);
    read_expect(ADDR_TILES, N_TILES, OKAY);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      read_expect(config_address(i), 32'h0, OKAY);
    end

    // Field widths
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      address = config_address(i);
      write_expect(address, 32'hFFFF_FFFF, OKAY);
      read_expect(address, register_mask(address), OKAY);
    end
    foreach (table_probe[i]) begin
      write_expect(table_probe[i], 32'hFFFF_FFFF, OKAY);
      read_expect(table_probe[i], register_mask(table_probe[i]), OKAY);
    end

    // One NBFIX row, entry by entry
    for (int e = 0; e < NBFIX_ENTRIES; e++) begin
      write_expect(12'hFE0 + 12'(4 * e), 32'h0101_0101 * (e + 1), OKAY);
    end
    for (int e = 0; e < NBFIX_ENTRIES; e++) begin
      read_expect(12'hFE0 + 12'(4 * e), (32'h0101_0101 * (e + 1)) & 32'h3FFF_FFFF, OKAY);
    end
    for (int e = 0; e < NBFIX_ENTRIES; e++) begin
      write_expect(12'hFE0 + 12'(4 * e), 32'h0, OKAY);
    end

    // Every table entry
    table_sweep();

    // Write strobes and unmapped addresses
    write_expect(ADDR_BOX_X, 32'h0001_2345, OKAY);
    axi_write(ADDR_BOX_X, 32'h0005_4321, 4'h7, response);
    expect_response("BOX_X with wstrb 7", response, SLVERR);
    axi_write(ADDR_BOX_X, 32'h0005_4321, 4'h0, response);
    expect_response("BOX_X with wstrb 0", response, SLVERR);
    read_expect(ADDR_BOX_X, 32'h0001_2345, OKAY);
    write_expect(ADDR_LJ + 12'h4, 32'h0000_0123, OKAY);
    axi_write(ADDR_LJ + 12'h4, 32'h0000_0777, 4'hE, response);
    expect_response("LJ entry with wstrb E", response, SLVERR);
    read_expect(ADDR_LJ + 12'h4, 32'h0000_0123, OKAY);
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    read_expect(ADDR_BOX_X, 32'h0001_2345, OKAY);
    read_expect(ADDR_ATOM_COUNT, 32'h7FF, OKAY);

    // Cases the interface leaves open, as the top design answers them
    read_expect(ADDR_CTRL, 32'h0, SLVERR);
    write_expect(ADDR_ID, 32'h0, SLVERR);
    write_expect(ADDR_STATUS, 32'h3, SLVERR);
    write_expect(ADDR_RUN_COUNT, 32'h5, SLVERR);
    write_expect(ADDR_TILES, 32'h1, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_RUN_COUNT, 32'h0, OKAY);
    read_expect(ADDR_TILES, N_TILES, OKAY);
    read_expect(ADDR_BOX_X + 12'h1, 32'h0, SLVERR);
    write_expect(ADDR_BOX_X + 12'h2, 32'h0000_0777, SLVERR);
    read_expect(ADDR_BOX_X, 32'h0001_2345, OKAY);
    write_expect(ADDR_CTRL, 32'h0, OKAY);
    core_wait(8);
    cfg_align();
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // Read and write of one address in the same cycle
    same_cycle_access(ADDR_BOX_X + 12'h4, 32'h0000_0ABC);
    same_cycle_access(ADDR_LJ + 12'h8, 32'h0123_4567);
    same_cycle_access(ADDR_NBFIX + 12'h24, 32'h2345_6789);

    // Loads meeting START
    set_up_case("small");
    start_meeting_probe();

    // Refused requests in a run that fo_ready low keeps open
    lj_address = first_table_address(ADDR_LJ);
    nbfix_address = first_table_address(ADDR_NBFIX);
    old_value = case_value(lj_address, 32'h0);
    start_run(ID_STEADY, FO_HELD);
    ld_queue[0] = atom_words[atom_word_count - 1];
    ld_count = 1;
    ld_pointer = 0;
    ld_enable = 1'b1;
    core_wait(4);
    cfg_align();
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    write_expect(lj_address, old_value ^ 32'h0000_0101, SLVERR);
    read_expect(lj_address, 32'h0, SLVERR);
    read_expect(nbfix_address, 32'h0, SLVERR);
    write_expect(12'hFE0, 32'h1, SLVERR);
    write_expect(ADDR_BOX_X, 32'h0000_1000, SLVERR);
    write_expect(ADDR_ATOM_COUNT, 32'h3, SLVERR);
    write_expect(ADDR_CTRL, 32'h1, SLVERR);
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    if (ld_pointer != 0) begin
      fail("atom load accepted during a run");
    end
    pin_align();
    fo_policy = FO_ALWAYS;
    finish_run();
    core_wait(10);
    if (ld_pointer != 1) begin
      fail("atom load not accepted after the run");
    end
    ld_enable = 1'b0;
    cfg_align();
    read_expect(lj_address, old_value, OKAY);
    read_expect(12'hFE0, case_value(12'hFE0, 32'h0), OKAY);
    read_expect(ADDR_BOX_X, case_value(ADDR_BOX_X, 32'h0), OKAY);
    read_expect(ADDR_ATOM_COUNT, case_value(ADDR_ATOM_COUNT, 32'h0), OKAY);
    read_expect(ADDR_RUN_COUNT, {16'h0, run_count_before + 16'd1}, OKAY);
  endtask

  // Each entry is read back right after its own write, and every entry again at the end. Writing an
  // NBFIX row entry by entry rewrites the whole row each time, so a fault in the write path can cancel
  // itself over the row and show only in the read right after the write.
  task automatic table_sweep();
    logic [11:0] address;
    logic [31:0] lj_values [0:63];
    logic [31:0] lj14_values [0:63];
    logic [31:0] nbfix_values [0:64*NBFIX_ENTRIES-1];
    for (int t = 0; t < 64; t++) begin
      address = ADDR_LJ + 12'(4 * t);
      lj_values[t] = random_next();
      write_expect(address, lj_values[t], OKAY);
      read_expect(address, lj_values[t] & register_mask(address), OKAY);
      address = ADDR_LJ14 + 12'(4 * t);
      lj14_values[t] = random_next();
      write_expect(address, lj14_values[t], OKAY);
      read_expect(address, lj14_values[t] & register_mask(address), OKAY);
    end
    for (int i = 0; i < 64 * NBFIX_ENTRIES; i++) begin
      address = ADDR_NBFIX + 12'(4 * i);
      nbfix_values[i] = random_next();
      write_expect(address, nbfix_values[i], OKAY);
      read_expect(address, nbfix_values[i] & register_mask(address), OKAY);
    end
    for (int t = 0; t < 64; t++) begin
      read_expect(ADDR_LJ + 12'(4 * t), lj_values[t] & register_mask(ADDR_LJ), OKAY);
      read_expect(ADDR_LJ14 + 12'(4 * t), lj14_values[t] & register_mask(ADDR_LJ14), OKAY);
    end
    for (int i = 0; i < 64 * NBFIX_ENTRIES; i++) begin
      read_expect(ADDR_NBFIX + 12'(4 * i), nbfix_values[i] & register_mask(ADDR_NBFIX), OKAY);
    end

    // The run at the end expects the last row empty
    for (int e = 0; e < NBFIX_ENTRIES; e++) begin
      write_expect(12'hFE0 + 12'(4 * e), 32'h0, OKAY);
    end
  endtask

  function automatic void expect_response(input string name, input logic [1:0] response, input logic [1:0] expected);
    if (response !== expected) begin
      fail($sformatf("%s answered %b, expected %b", name, response, expected));
    end
  endfunction

  // A write and a read of one address, presented together and taken at one edge
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    old_value = ~value & register_mask(address);
    write_expect(address, old_value, OKAY);
    fork
      axi_write(address, value, 4'hF, write_response);
      axi_read(address, data, read_response);
    join
    if (aw_accept_edge != ar_accept_edge || w_accept_edge != ar_accept_edge) begin
      fail($sformatf("read and write of %h taken at edges %0d, %0d and %0d, not together", address, ar_accept_edge, aw_accept_edge, w_accept_edge));
    end
    if (write_response !== OKAY || read_response !== OKAY || data !== old_value) begin
      fail($sformatf("read beside a write of %h gave %h %b, expected %h", address, data, read_response, old_value));
    end
    read_expect(address, value & register_mask(address), OKAY);
  endtask

  // Run tracking for a START that the caller writes itself
  task automatic begin_run_tracking();
    pin_align();
    clear_run_tracking();
    id_policy = ID_STEADY;
    fo_policy = FO_ALWAYS;
    no_run = 1'b0;
    records_expected = 1'b1;
  endtask

  // A load accepted in the cycle in which the core takes START must reach the run.
  // A first run finds that cycle with loads of an unchanged word. A second run spoils the word's store copy and
  // repeats the START timing with one good load in that cycle, so only that load can make its forces right.
  task automatic start_meeting_probe();
    int          offset;
    int          start_edge;
    int          victim;
    logic [31:0] count;
    logic [1:0]  response;
    victim = meeting_victim();

    cfg_align();
    read_register(ADDR_RUN_COUNT, count);
    run_count_before = count[15:0];
    for (int i = 0; i < 64; i++) begin
      ld_queue[i] = atom_words[victim];
    end
    ld_count = 64;
    ld_pointer = 0;
    ld_enable = 1'b1;
    begin_run_tracking();
    cfg_align();
    start_edge = core_edges;
    axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
    expect_response("START", response, OKAY);
    core_wait(8);
    ld_enable = 1'b0;
    offset = ld_last_accept_edge - start_edge;
    if (ld_pointer >= 64) begin
      fail("loads never stopped at START");
    end
    id_enable = 1'b1;
    finish_run();
    $display("RESULT last load accepted %0d cycles after the START write began", offset);

    ld_queue[0] = spoil(atom_words[victim]);
    ld_count = 1;
    ld_pointer = 0;
    ld_enable = 1'b1;
    while (ld_pointer < 1) begin
      pin_align();
    end
    ld_enable = 1'b0;
    ld_queue[0] = atom_words[victim];
    ld_pointer = 0;
    cfg_align();
    read_register(ADDR_RUN_COUNT, count);
    run_count_before = count[15:0];
    begin_run_tracking();
    cfg_align();
    start_edge = core_edges;
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
      begin
        while (core_edges < start_edge + offset - 1) begin
          @(posedge clk);
          #(pin_ps * 1ps);
        end
        ld_enable = 1'b1;
      end
    join
    expect_response("START", response, OKAY);
    while (core_edges < start_edge + offset + 2) begin
      pin_align();
    end
    ld_enable = 1'b0;
    if (ld_pointer != 1 || ld_last_accept_edge != start_edge + offset) begin
      fail("the load timed to meet START was not accepted in the probed cycle");
    end
    id_enable = 1'b1;
    finish_run();
    $display("RESULT load in the START cycle: %0d reduced and %0d stationary records checked", reduced_pointer, stationary_pointer);

    // Restore the word in case the timed load was refused
    ld_pointer = 0;
    ld_enable = 1'b1;
    while (ld_pointer < 1) begin
      pin_align();
    end
    ld_enable = 1'b0;
  endtask

  // The first streamed atom with a nonzero expected reduced force.
  function automatic int meeting_victim();
    int pair;
    int index;
    pair = 0;
    for (int i = 0; i < id_count; i++) begin
      if (!id_words[i][ID_EMPTY]) begin
        if (reduced_expected[pair][95:0] != '0) begin
          index = int'(id_words[i][ATOM_INDEX_BITS-1:0]);
          for (int w = 0; w < atom_word_count; w++) begin
            if (int'(atom_words[w][BC_INDEX +: ATOM_INDEX_BITS]) == index) begin
              return w;
            end
          end
        end
        pair = pair + 1;
      end
    end
    return 0;
  endfunction

  // Moves the atom by half a nanometre in x, inside the box.
  function automatic logic [STORE_BITS-1:0] spoil(input logic [STORE_BITS-1:0] word);
    logic [STORE_BITS-1:0] result;
    logic [31:0]           box;
    logic [19:0]           x;
    box = case_value(ADDR_BOX_X, 32'h0);
    x = word[19:0] + 20'd8192;
    if (x >= box[19:0]) begin
      x = x - box[19:0];
    end
    result = word;
    result[19:0] = x;
    return result;
  endfunction

  // MAIN SEQUENCE
  initial begin
    core_edges = 0;
    cfg_edges = 0;
    errors = 0;
    checks_on = 1'b0;
    period_ps = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    id_valid = 1'b0;
    id_data = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    fo_ready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    id_enable = 1'b0;
    id_policy = ID_STEADY;
    fo_policy = FO_ALWAYS;
    fo_run_length = 0;
    fo_run_level = 1'b0;
    fo_low_cycles = 0;
    id_gap_cycles = 0;
    run_start_fo_low = 0;
    last_record_fo_low = 0;
    fo_window_count = 0;
    fo_pause_after = -1;
    fo_pause_delay = 0;
    fo_pause_length = 0;
    ld_enable = 1'b0;
    ld_count = 0;
    ld_pointer = 0;
    ld_last_accept_edge = -1;
    ld_forbidden = 1'b0;
    ports_held = 1'b0;
    no_run = 1'b0;
    records_expected = 1'b0;
    writes_open = 0;
    reads_open = 0;
    axi_held = 1'b0;
    id_take = 1'b0;
    ld_take = 1'b0;
    clear_run_tracking();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("seeds=%d", seed_count)) begin
      seed_count = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    random_state = 32'h2545f491 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    pin_ps = int'(period_ns * 100.0);
    core_drive_ps = int'(period_ns * 200.0);
    core_sample_ps = int'(period_ns * 750.0);
    cfg_sample_ps = int'(period_ns * 1750.0);
    period_ps = int'(period_ns * 1000.0);

    // WATCHDOG
    fork
      begin
        while (core_edges < MAX_EDGES - 1) begin
          @(posedge clk);
        end
        fatal("watchdog");
      end
    join_none

    power_on();
    no_run = 1'b1;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "edges": test_edges();
      "groups": test_case_run("groups", ID_STEADY, FO_HALF);
      "count1000": test_case_run("count1000", ID_STEADY, FO_ALWAYS);
      "count1023": test_case_run("count1023", ID_GAPS, FO_QUARTER);
      "members": test_case_run("members", ID_STEADY, FO_ALWAYS);
      "short_groups": test_short_groups();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "access": test_access();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
