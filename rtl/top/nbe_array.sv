// CHARMM nonbonded pair array: N_TILES pair tiles around a spine of atom and parameter stores.
module nbe_array
  import nbe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,

  // NEIGHBOR-LIST ID STREAM
  input  logic                         id_valid,
  input  logic [ID_BITS-1:0]           id_data,
  output logic                         id_ready,

  // ATOM LOAD
  input  logic                         ld_valid,
  input  logic [STORE_BITS-1:0]        ld_data,
  output logic                         ld_ready,

  // FORCE OUTPUT
  output logic                         fo_valid,
  output logic [FO_BITS-1:0]           fo_data,
  input  logic                         fo_ready,

  // AXI4-LITE REGISTERS ON CFG_CLK
  input  logic                         axil_awvalid,
  output logic                         axil_awready,
  input  logic [11:0]                  axil_awaddr,
  input  logic                         axil_wvalid,
  output logic                         axil_wready,
  input  logic [31:0]                  axil_wdata,
  input  logic [3:0]                   axil_wstrb,
  output logic                         axil_bvalid,
  input  logic                         axil_bready,
  output logic [1:0]                   axil_bresp,
  input  logic                         axil_arvalid,
  output logic                         axil_arready,
  input  logic [11:0]                  axil_araddr,
  output logic                         axil_rvalid,
  input  logic                         axil_rready,
  output logic [31:0]                  axil_rdata,
  output logic [1:0]                   axil_rresp,

  // TEST
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [ARRAY_SCAN_CHAINS-1:0] scan_in,
  output logic [ARRAY_SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic                                  core_reset_n;
  logic                                  config_reset_n;
  logic                                  config_reset_core_n;
  logic                                  control_reset;
  logic                                  core_reset_sample;
  logic                                  core_reset_report;
  logic                                  core_reset_seen;

  // CONFIGURATION SIDE
  logic                                  write_request;
  logic [11:0]                           write_address;
  logic [31:0]                           write_data;
  logic [3:0]                            write_strobe;
  logic                                  write_done;
  logic                                  write_error;
  logic                                  read_request;
  logic [11:0]                           read_address;
  logic                                  read_done;
  logic [31:0]                           read_data;
  logic                                  read_error;
  logic                                  run_request;
  logic                                  table_request;
  logic                                  table_write;
  logic [11:0]                           table_address;
  logic [31:0]                           table_write_data;
  logic [CFG_BITS-1:0]                   config_record;
  logic [ATOM_INDEX_BITS:0]              atom_count;

  // RUN CONTROL
  logic                                  run_done;
  logic                                  run;
  logic                                  start;
  logic                                  inject;
  logic                                  load_open;
  logic                                  stall;
  // One copy for each column of tiles, a north and a south tile (see nbe_bcast).
  localparam int COLUMNS = N_TILES / 2;
  logic [COLUMNS-1:0]                    tile_reset_n;
  logic [COLUMNS-1:0]                    bc_cfg;
  logic [N_TILES-1:0]                    bc_load;
  logic                                  preload_read;
  logic [ATOM_INDEX_BITS-1:0]            preload_index;
  logic                                  preload_lookup;
  logic                                  stationary_valid;
  logic [COLUMNS-1:0]                    column_record_load;
  logic [COLUMNS-1:0]                    column_config_load;
  logic                                  last_valid;
  logic [ATOM_INDEX_BITS-1:0]            last_index;
  logic [N_TILES-1:0]                    sf_ready;
  logic [ATOM_INDEX_BITS-1:0]            pull_index;
  logic                                  drain_room;
  logic                                  fifo_full;
  logic                                  output_idle;
  logic                                  tree_idle;

  // STREAM
  logic                                  id_slot_valid;
  logic                                  id_slot_swap;
  logic                                  id_slot_tag;
  logic                                  id_slot_end;
  logic                                  id_slot_member;
  logic [ATOM_INDEX_BITS-1:0]            id_slot_index;
  logic                                  store_valid;
  logic                                  store_swap;
  logic                                  store_tag;
  logic                                  store_end;
  logic                                  store_member;
  logic [STORE_USED_BITS-1:0]            store_word;
  logic                                  parameter_valid;
  logic                                  parameter_swap;
  logic                                  parameter_tag;
  logic                                  parameter_end;
  logic                                  parameter_member;
  logic [STORE_USED_BITS-1:0]            parameter_atom;
  logic [LJ_BITS-1:0]                    lj;
  logic [LJ_BITS-1:0]                    lj14;
  logic [NBFIX_ENTRIES*NBFIX_BITS-1:0]   nbfix;
  logic                                  table_acknowledge;
  logic [31:0]                           table_read_data;
  logic                                  table_busy;
  logic                                  launch_swap;
  logic                                  launch_tag;
  logic                                  launch_end;
  logic [ATOM_INDEX_BITS-1:0]            launch_index;

  // BROADCAST AND TILES
  logic                                  launch_valid;
  logic [COLUMNS-1:0]                    bc_valid;
  logic [COLUMNS-1:0]                    bc_swap;
  logic [COLUMNS-1:0]                    bc_member;
  logic [COLUMNS-1:0][BC_BITS-1:0]       bc_data;
  logic [N_TILES-1:0]                    pf_valid;
  logic [N_TILES-1:0][PF_BITS-1:0]       pf_data;
  logic [N_TILES-1:0]                    sf_valid;
  logic [N_TILES-1:0][PF_BITS-1:0]       sf_data;
  logic [N_TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [N_TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // OUTPUT
  logic                                  record_valid;
  logic [ATOM_INDEX_BITS-1:0]            record_index;
  logic [PF_BITS-1:0]                    record_force;

  // RESET SYNCHRONIZERS
  nbe_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n)
  );

  nbe_reset_sync u_config_reset (
    .clk          (cfg_clk),
    .reset_n      (cfg_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (config_reset_n)
  );

  // The configuration reset also holds the core's run control, since a run reads
  // its registers, so it has a synchronizer on clk as well.
  nbe_reset_sync u_config_core_reset (
    .clk          (clk),
    .reset_n      (cfg_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (config_reset_core_n)
  );

  assign control_reset = ~core_reset_n | ~config_reset_core_n;

  // CORE RESET FOR THE CONFIGURATION SIDE
  // The core synchronizer asserts with the pin, so its output is asynchronous to
  // cfg_clk. Two clk flops take its assertion, and the second holds it until a
  // cfg_clk flop has seen it, so every register sees a core reset at one edge, even
  // one shorter than a cfg_clk cycle.
  always_ff @(posedge clk) begin
    core_reset_sample <= ~core_reset_n;
    core_reset_report <= core_reset_sample | (core_reset_report & ~core_reset_seen);
  end

  always_ff @(posedge cfg_clk) begin
    core_reset_seen <= core_reset_report;
  end

  // AXI4-LITE AND REGISTERS
  nbe_axil u_axil (
    .cfg_clk       (cfg_clk),
    .reset         (~config_reset_n),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  nbe_regs u_regs (
    .cfg_clk           (cfg_clk),
    .reset             (~config_reset_n),
    .scan_en           (scan_en),
    .core_in_reset     (core_reset_report),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_done        (write_done),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_done         (read_done),
    .read_data         (read_data),
    .read_error        (read_error),
    .run_request       (run_request),
    .run_done          (run_done),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data),
    .config_record     (config_record),
    .atom_count        (atom_count)
  );

  // RUN CONTROL
  nbe_ctrl #(
    .COLUMNS (COLUMNS)
  ) u_ctrl (
    .clk              (clk),
    .reset            (control_reset),
    .config_reset     (~config_reset_core_n),
    .scan_en          (scan_en),
    .run_request      (run_request),
    .run_done         (run_done),
    .reset_unseen     (core_reset_sample | core_reset_report),
    .table_busy       (table_busy),
    .atom_count       (atom_count),
    .run              (run),
    .start            (start),
    .inject           (inject),
    .load_open        (load_open),
    .stall            (stall),
    .tile_reset_n     (tile_reset_n),
    .bc_cfg           (bc_cfg),
    .bc_load          (bc_load),
    .preload_read     (preload_read),
    .preload_index    (preload_index),
    .preload_lookup   (preload_lookup),
    .stationary_valid (stationary_valid),
    .column_record_load (column_record_load),
    .column_config_load (column_config_load),
    .launch_valid     (launch_valid),
    .launch_swap      (launch_swap),
    .launch_tag       (launch_tag),
    .launch_end       (launch_end),
    .launch_index     (launch_index),
    .last_valid       (last_valid),
    .last_index       (last_index),
    .sf_ready         (sf_ready),
    .pull_index       (pull_index),
    .drain_room       (drain_room),
    .fifo_full        (fifo_full),
    .output_idle      (output_idle),
    .tree_idle        (tree_idle)
  );

  // ID INPUT
  nbe_id_in u_id_in (
    .clk         (clk),
    .reset       (control_reset),
    .stall       (stall),
    .scan_en     (scan_en),
    .start       (start),
    .inject      (inject),
    .id_valid    (id_valid),
    .id_data     (id_data),
    .id_ready    (id_ready),
    .slot_valid  (id_slot_valid),
    .slot_swap   (id_slot_swap),
    .slot_tag    (id_slot_tag),
    .slot_end    (id_slot_end),
    .slot_member (id_slot_member),
    .slot_index  (id_slot_index)
  );

  // ATOM STORE
  nbe_atom_store u_atom_store (
    .clk           (clk),
    .reset         (control_reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready),
    .load_open     (load_open),
    .id_valid      (id_slot_valid),
    .id_swap       (id_slot_swap),
    .id_tag        (id_slot_tag),
    .id_end        (id_slot_end),
    .id_member     (id_slot_member),
    .id_index      (id_slot_index),
    .preload_read  (preload_read),
    .preload_index (preload_index),
    .slot_valid    (store_valid),
    .slot_swap     (store_swap),
    .slot_tag      (store_tag),
    .slot_end      (store_end),
    .slot_member   (store_member),
    .store_word    (store_word)
  );

  // PARAMETER TABLES
  nbe_param u_param (
    .clk               (clk),
    .reset             (control_reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .run               (run),
    .preload_lookup    (preload_lookup),
    .store_valid       (store_valid),
    .store_swap        (store_swap),
    .store_tag         (store_tag),
    .store_end         (store_end),
    .store_member      (store_member),
    .store_word        (store_word),
    .slot_valid        (parameter_valid),
    .slot_swap         (parameter_swap),
    .slot_tag          (parameter_tag),
    .slot_end          (parameter_end),
    .slot_member       (parameter_member),
    .slot_atom         (parameter_atom),
    .lj                (lj),
    .lj14              (lj14),
    .nbfix             (nbfix),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data),
    .table_busy        (table_busy)
  );

  // BROADCAST
  nbe_bcast #(
    .COLUMNS (COLUMNS)
  ) u_bcast (
    .clk              (clk),
    .reset            (control_reset),
    .stall            (stall),
    .scan_en          (scan_en),
    .slot_valid       (parameter_valid),
    .slot_swap        (parameter_swap),
    .slot_tag         (parameter_tag),
    .slot_end         (parameter_end),
    .slot_member      (parameter_member),
    .slot_atom        (parameter_atom),
    .lj               (lj),
    .lj14             (lj14),
    .nbfix            (nbfix),
    .store_fields     (store_word[BC_MASK-1:0]),
    .stationary_valid (stationary_valid),
    .stage_load       (preload_lookup),
    .record_load      (column_record_load),
    .config_load      (column_config_load),
    .config_record    (config_record),
    .launch_swap      (launch_swap),
    .launch_tag       (launch_tag),
    .launch_end       (launch_end),
    .launch_index     (launch_index),
    .launch_valid     (launch_valid),
    .bc_valid         (bc_valid),
    .bc_swap          (bc_swap),
    .bc_member        (bc_member),
    .bc_data          (bc_data)
  );

  // TILES
  for (genvar k = 0; k < N_TILES; k++) begin : g_tile
    nbe_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_reset_n[k / 2]),
      .stall     (stall),
      .bc_valid  (bc_valid[k / 2]),
      .bc_swap   (bc_swap[k / 2]),
      .bc_member (bc_member[k / 2]),
      .bc_cfg    (bc_cfg[k / 2]),
      .bc_load   (bc_load[k]),
      .bc_data   (bc_data[k / 2]),
      .pf_valid  (pf_valid[k]),
      .pf_data   (pf_data[k]),
      .sf_valid  (sf_valid[k]),
      .sf_data   (sf_data[k]),
      .sf_ready  (sf_ready[k]),
      .scan_en   (scan_en),
      .scan_in   (tile_scan_in[k]),
      .scan_out  (tile_scan_out[k])
    );
  end

  // The tiles' valid bits follow the mirror of their slots.
  always_ff @(posedge clk) begin
    if (~control_reset) begin
      assert (pf_valid == {N_TILES{last_valid}});
    end
  end

  // ADDER TREE
  nbe_tree u_tree (
    .clk          (clk),
    .reset        (control_reset),
    .stall        (stall),
    .scan_en      (scan_en),
    .pf_valid     (pf_valid),
    .pf_data      (pf_data),
    .slot_index   (last_index),
    .record_valid (record_valid),
    .record_index (record_index),
    .record_force (record_force),
    .idle         (tree_idle)
  );

  // FORCE OUTPUT
  nbe_force_out u_force_out (
    .clk          (clk),
    .reset        (control_reset),
    .stall        (stall),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_index (record_index),
    .record_force (record_force),
    .sf_valid     (sf_valid),
    .sf_data      (sf_data),
    .sf_ready     (sf_ready),
    .pull_index   (pull_index),
    .fo_valid     (fo_valid),
    .fo_data      (fo_data),
    .fo_ready     (fo_ready),
    .fifo_full    (fifo_full),
    .drain_room   (drain_room),
    .idle         (output_idle)
  );

  // SCAN
  // Chain h * TILE_SCAN_CHAINS + t runs from scan_in through tile chain t of
  // every tile in half h of the columns (h = 0 west, 1 east), column by column
  // from the west. Even columns are entered at their north tile (2c) and odd
  // columns at their south tile (2c + 1), so that each link crosses the spine
  // once. The scan stage stitches a segment of the spine's own flops between
  // the last tile and scan_out; until then scan_out is the last tile's output.
  localparam int SCAN_HALF_TILES = N_TILES / 2;

  if (N_TILES % 4 != 0 || ARRAY_SCAN_CHAINS != 2 * TILE_SCAN_CHAINS) begin : g_scan_size
    $error("the scan chains need whole columns in each half and two array chains for each tile chain");
  end

  function automatic int scan_tile(int half, int position);
    int column;
    column = half * SCAN_HALF_TILES / 2 + position / 2;
    return 2 * column + ((position % 2) ^ (column % 2));
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_scan_half
    for (genvar t = 0; t < TILE_SCAN_CHAINS; t++) begin : g_scan_chain
      for (genvar p = 0; p < SCAN_HALF_TILES; p++) begin : g_scan_link
        if (p == 0) begin : g_first
          assign tile_scan_in[scan_tile(h, p)][t] = scan_in[h * TILE_SCAN_CHAINS + t];
        end else begin : g_next
          assign tile_scan_in[scan_tile(h, p)][t] = tile_scan_out[scan_tile(h, p - 1)][t];
        end
      end
      assign scan_out[h * TILE_SCAN_CHAINS + t] = tile_scan_out[scan_tile(h, SCAN_HALF_TILES - 1)][t];
    end
  end

endmodule
