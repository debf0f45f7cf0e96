// Run control, stationary preload, stall register and stationary drain.
module nbe_ctrl
  import nbe_pkg::*;
#(
  parameter int COLUMNS = N_TILES / 2
)
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       config_reset,   // configuration reset on clk
  input  logic                       scan_en,

  // RUN HANDSHAKE
  input  logic                       run_request,
  output logic                       run_done,
  input  logic                       reset_unseen,   // core reset not yet seen by the registers
  input  logic                       table_busy,
  input  logic [ATOM_INDEX_BITS:0]   atom_count,
  output logic                       run,
  output logic                       start,          // run taken at the end of this cycle
  output logic                       inject,         // start swap waits for the ID register
  output logic                       load_open,

  // STALL AND TILE CONTROL
  output logic                       stall,
  output logic [COLUMNS-1:0]         tile_reset_n,   // one copy for each column of tiles
  output logic [COLUMNS-1:0]         bc_cfg,         // one copy for each column of tiles
  output logic [N_TILES-1:0]         bc_load,

  // PRELOAD
  output logic                       preload_read,
  output logic [ATOM_INDEX_BITS-1:0] preload_index,
  output logic                       preload_lookup,
  output logic                       stationary_valid,
  output logic [COLUMNS-1:0]         column_record_load,   // one copy of record_load for each column of tiles
  output logic [COLUMNS-1:0]         column_config_load,   // one copy of config_load for each column of tiles

  // LAUNCH STAGE
  input  logic                       launch_valid,
  input  logic                       launch_swap,
  input  logic                       launch_tag,
  input  logic                       launch_end,
  input  logic [ATOM_INDEX_BITS-1:0] launch_index,

  // LAST TILE STAGE
  output logic                       last_valid,
  output logic [ATOM_INDEX_BITS-1:0] last_index,

  // DRAIN AND OUTPUT
  output logic [N_TILES-1:0]         sf_ready,
  output logic [ATOM_INDEX_BITS-1:0] pull_index,
  input  logic                       drain_room,
  input  logic                       fifo_full,
  input  logic                       output_idle,
  input  logic                       tree_idle
);

  localparam int LAST = TILE_LATENCY - 1;
  localparam int TILE_BITS = $clog2(N_TILES);
  localparam int COUNT_BITS = ATOM_INDEX_BITS + 1;

  logic                       opening;
  logic                       record_load;
  logic                       final_group;
  logic                       finish;
  logic                       trigger;
  logic [TILE_BITS-1:0]       read_count;
  logic [COUNT_BITS-1:0]      preload_count;
  logic                       preload_busy;
  logic                       stall_next;
  logic                       idle_next;
  logic [TILE_LATENCY-1:0]    mirror_valid;
  logic [TILE_LATENCY-1:0]    mirror_tag;
  logic [TILE_LATENCY-1:0]    mirror_end;
  logic [TILE_LATENCY-1:0][ATOM_INDEX_BITS-1:0] mirror_index;
  logic                       mirror_clock;
  logic                       tag_next;
  logic                       tag_loading;
  logic                       job;
  logic                       job_next;
  logic                       issued_all;
  logic                       pending;
  logic                       issue;
  logic [TILE_BITS-1:0]       pull_tile;
  logic [ATOM_INDEX_BITS-1:0] drain_count;

  // RUN STATE
  // A run is taken only with the table port idle, and ends when the end-of-frame
  // group has drained and every record has left the force port. After a core reset
  // no run is taken until the registers have seen the reset and dropped the request
  // of the aborted run.
  assign start = run_request & ~run & ~run_done & ~table_busy & ~reset_unseen;
  assign finish = run & final_group & ~job & output_idle & tree_idle;
  assign load_open = ~reset & idle_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      opening <= 1'b0;
      inject <= 1'b0;
    end else begin
      opening <= start;
      if (start) begin
        inject <= 1'b1;
      end else if (~stall) begin
        inject <= 1'b0;
      end
      if (start) begin
        run <= 1'b1;
      end else if (finish) begin
        run <= 1'b0;
      end
    end
  end

  // The done level survives a core reset until the registers have counted the run,
  // because a reset right after the run's end can come before they sample it.
  always_ff @(posedge clk) begin
    if (config_reset) begin
      run_done <= 1'b0;
    end else if (finish) begin
      run_done <= 1'b1;
    end else if (~run_request) begin
      run_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      final_group <= 1'b0;
    end else if (tag_loading & mirror_end[LAST]) begin
      final_group <= 1'b1;
    end
  end

  // PRELOAD
  // The first cycle of a run preloads group 0, and every swap but the last that
  // leaves the launch register preloads the group after the one it activates.
  // The start swap that activates group 0 enters the ID register at the first
  // unstalled edge.
  assign trigger = opening | (run & launch_swap & ~launch_end & ~stall);

  always_ff @(posedge clk) begin
    if (reset) begin
      preload_read <= 1'b0;
      preload_lookup <= 1'b0;
      record_load <= 1'b0;
    end else begin
      if (trigger) begin
        preload_read <= 1'b1;
      end else if (read_count == TILE_BITS'(N_TILES - 1)) begin
        preload_read <= 1'b0;
      end
      preload_lookup <= preload_read;
      record_load <= preload_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (preload_read) begin
      read_count <= read_count + 1'b1;
    end else begin
      read_count <= '0;
    end
  end

  // Preload indices stop at 1,024, which no atom count reaches.
  always_ff @(posedge clk) begin
    if (start) begin
      preload_count <= '0;
    end else if (preload_read & ~preload_count[COUNT_BITS-1]) begin
      preload_count <= preload_count + 1'b1;
    end
  end

  assign preload_index = preload_count[ATOM_INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    stationary_valid <= (preload_count < atom_count) & ~preload_count[COUNT_BITS-1];
  end

  // SIDE RECORD AND STROBES
  // The configuration load is the opening cycle of a run. The broadcast's
  // column copies read it and record_load from copies of their own, kept
  // apart by (* keep *): one register for all six columns took 325 ps of the
  // cycle to reach the side registers of column 5 across the spine and missed
  // setup there by 50.9 ps (run signoff_array_6).

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_load <= '0;
    end else begin
      if (~record_load) begin
        bc_load <= '0;
      end else if (|bc_load) begin
        bc_load <= bc_load << 1;
      end else begin
        bc_load <= N_TILES'(1);
      end
    end
  end

  // TILE RESET AND CONFIGURATION STROBE BY COLUMN
  // One copy of each for a column of tiles, as the broadcast's column copies
  // (see nbe_bcast); the copies are equal registers, kept apart by (* keep *).
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        tile_reset_n[c] <= 1'b0;
        bc_cfg[c] <= 1'b0;
        column_config_load[c] <= 1'b0;
        column_record_load[c] <= 1'b0;
      end else begin
        tile_reset_n[c] <= ~start;
        bc_cfg[c] <= opening;
        column_config_load[c] <= start;
        column_record_load[c] <= preload_lookup;
      end
    end
  end

  // STALL
  // The preload holds the stream from the swap edge to its last shadow load. A tag
  // that reaches the last tile stage next cycle waits while the hold registers of
  // the group before it are not all drained, counting a tag that loads them now.
  // Between runs the pipeline stands still. The first cycle of a run is unstalled,
  // so that the start swap enters at once.
  assign preload_busy = trigger | preload_read | preload_lookup | record_load;
  assign tag_next = stall ? mirror_tag[LAST] : mirror_tag[LAST-1];
  assign idle_next = ~start & ~(run & ~finish);
  assign stall_next = idle_next | preload_busy | fifo_full | (tag_next & job_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // TILE MIRROR
  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_valid <= '0;
      mirror_tag <= '0;
      mirror_end <= '0;
    end else if (~stall) begin
      mirror_valid <= {mirror_valid[LAST-1:0], launch_valid};
      mirror_tag <= {mirror_tag[LAST-1:0], launch_tag};
      mirror_end <= {mirror_end[LAST-1:0], launch_end};
    end
  end

  nbe_clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (mirror_clock)
  );

  always_ff @(posedge mirror_clock) begin
    mirror_index <= {mirror_index[LAST-1:0], launch_index};
  end

  assign last_valid = mirror_valid[LAST];
  assign last_index = mirror_index[LAST];

  // DRAIN
  // A pull empties one hold register into the drain register, in tile order, and
  // is issued a cycle ahead only while the FIFO has room for its record.
  assign tag_loading = mirror_tag[LAST] & ~stall;
  assign job_next = tag_loading | (job & ~sf_ready[N_TILES-1]);
  assign pending = tag_loading | (job & ~issued_all);
  assign issue = pending & drain_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      job <= 1'b0;
      issued_all <= 1'b0;
      pull_tile <= '0;
      sf_ready <= '0;
    end else begin
      job <= job_next;
      if (tag_loading) begin
        issued_all <= 1'b0;
      end else if (issue & (pull_tile == TILE_BITS'(N_TILES - 1))) begin
        issued_all <= 1'b1;
      end
      if (issue) begin
        pull_tile <= (pull_tile == TILE_BITS'(N_TILES - 1)) ? '0 : pull_tile + 1'b1;
        sf_ready <= N_TILES'(1) << pull_tile;
      end else begin
        sf_ready <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_count <= '0;
    end else if (issue) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pull_index <= drain_count;
    end
  end

  // A tag must find every hold register empty.
  always_ff @(posedge clk) begin
    if (~reset & tag_loading) begin
      assert (~job);
    end
  end

endmodule
