// One pair-pipeline tile: a double-buffered stationary atom against the broadcast stream.
module nbe_tile
  import nbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // STALL AND BROADCAST
  input  logic                        stall,
  input  logic                        bc_valid,
  input  logic                        bc_swap,
  input  logic                        bc_member,
  input  logic                        bc_cfg,
  input  logic                        bc_load,
  input  logic [BC_BITS-1:0]          bc_data,

  // PAIR FORCE
  output logic                        pf_valid,
  output logic [PF_BITS-1:0]          pf_data,

  // STATIONARY FORCE
  output logic                        sf_valid,
  output logic [PF_BITS-1:0]          sf_data,
  input  logic                        sf_ready,

  // TEST
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LAST = TILE_LATENCY;

  // CONFIGURATION
  logic                     configuration_clock;
  logic [CFG_BITS-1:0]      configuration;
  logic [2:0][POS_BITS-1:0] box;

  nbe_clock_gate configuration_gate (
    .clk        (clk),
    .enable     (bc_cfg),
    .test_enable(scan_en),
    .gated_clock(configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    configuration <= bc_data[CFG_BITS-1:0];
  end

  assign box = {configuration[CFG_BOX_Z +: POS_BITS], configuration[CFG_BOX_Y +: POS_BITS], configuration[CFG_BOX_X +: POS_BITS]};

  // STATIONARY ATOM
  logic                       active_valid;
  logic [2:0][POS_BITS-1:0]   active_position;
  logic [CHARGE_BITS-1:0]     active_charge;
  logic [TYPE_BITS-1:0]       active_type;
  logic [ATOM_INDEX_BITS-1:0] active_index;
  logic [LJ_BITS-1:0]         active_lj;
  logic [LJ_BITS-1:0]         active_lj14;

  nbe_stationary stationary (
    .clk      (clk),
    .rst_n    (rst_n),
    .stall    (stall),
    .scan_en  (scan_en),
    .bc_swap  (bc_swap),
    .bc_load  (bc_load),
    .bc_data  (bc_data),
    .valid    (active_valid),
    .position (active_position),
    .charge   (active_charge),
    .atom_type(active_type),
    .index    (active_index),
    .lj       (active_lj),
    .lj14     (active_lj14)
  );

  // STAGE CLOCKS
  // Datapath registers load only for a slot that can still be live. The last register and the control
  // pipeline load on every cycle without stall, and at reset.
  logic [LAST:1]  stage_clock;
  logic [LAST:1]  valid;
  logic [LAST:1]  swap;
  logic [LAST:1]  stationary_valid;
  logic [LAST:1]  live;

  for (genvar stage = 1; stage < LAST; stage++) begin : stage_gate
    logic slot_live;

    if (stage == 1) begin : input_stage
      assign slot_live = bc_valid & active_valid;
    end else begin : later_stage
      assign slot_live = live[stage-1];
    end

    nbe_clock_gate gate (
      .clk        (clk),
      .enable     (~stall & slot_live),
      .test_enable(scan_en),
      .gated_clock(stage_clock[stage])
    );
  end

  nbe_clock_gate last_gate (
    .clk        (clk),
    .enable     (~stall | ~rst_n),
    .test_enable(scan_en),
    .gated_clock(stage_clock[LAST])
  );

  // INPUT REGISTER
  logic [2:0][POS_BITS-1:0]                stream_position;
  logic [CHARGE_BITS-1:0]                  stream_charge;
  logic [ATOM_INDEX_BITS-1:0]              stream_index;
  logic [MASK_BITS-1:0]                    stream_mask;
  logic [LJ_BITS-1:0]                      stream_lj;
  logic [LJ_BITS-1:0]                      stream_lj14;
  logic [NBFIX_ENTRIES*NBFIX_BITS-1:0]     stream_nbfix;
  logic                                    member;
  logic [2:0][POS_BITS-1:0]                stationary_position;
  logic [CHARGE_BITS-1:0]                  stationary_charge;
  logic [TYPE_BITS-1:0]                    stationary_type;
  logic [ATOM_INDEX_BITS-1:0]              stationary_index;
  logic [LJ_BITS-1:0]                      stationary_lj;
  logic [LJ_BITS-1:0]                      stationary_lj14;

  always_ff @(posedge stage_clock[1]) begin
    stream_position <= {bc_data[BC_Z +: POS_BITS], bc_data[BC_Y +: POS_BITS], bc_data[BC_X +: POS_BITS]};
    stream_charge <= bc_data[BC_CHARGE +: CHARGE_BITS];
    stream_index <= bc_data[BC_INDEX +: ATOM_INDEX_BITS];
    stream_mask <= bc_data[BC_MASK +: MASK_BITS];
    stream_lj <= bc_data[BC_LJ +: LJ_BITS];
    stream_lj14 <= bc_data[BC_LJ14 +: LJ_BITS];
    stream_nbfix <= bc_data[BC_NBFIX +: NBFIX_ENTRIES*NBFIX_BITS];
    member <= bc_member;
    stationary_position <= active_position;
    stationary_charge <= active_charge;
    stationary_type <= active_type;
    stationary_index <= active_index;
    stationary_lj <= active_lj;
    stationary_lj14 <= active_lj14;
  end

  // CONTROL PIPELINE
  // Each slot carries its valid bit, its swap tag, the stationary valid bit taken with it, and whether
  // it is still live. Liveness drops on the range and class tests of register 2, and on the cutoff test.
  logic delta_kill;
  logic class_kill;
  logic range_kill;

  always_ff @(posedge stage_clock[LAST]) begin
    if (!rst_n) begin
      valid <= '0;
      swap <= '0;
      stationary_valid <= '0;
      live <= '0;
    end else begin
      valid <= {valid[LAST-1:1], bc_valid};
      swap <= {swap[LAST-1:1], bc_swap};
      stationary_valid <= {stationary_valid[LAST-1:1], active_valid};
      live[1] <= bc_valid & active_valid;
      live[2] <= live[1];
      live[3] <= live[2] & ~delta_kill & ~class_kill;
      live[4] <= live[3];
      live[5] <= live[4] & ~range_kill;
      live[LAST:6] <= live[LAST-1:5];
    end
  end

  // DISTANCE
  logic [2:0]       delta_negative;
  logic [2:0][14:0] delta_ones_complement;
  logic [2:0][14:0] delta_magnitude;
  logic [23:0]      r2;
  logic             switched;
  logic [19:0]      inverse_r;
  logic [23:0]      inverse_r2;
  logic [27:0]      inverse_r3;

  nbe_delta delta (
    .stage_clock        (stage_clock[3:2]),
    .stream_position    (stream_position),
    .stationary_position(stationary_position),
    .box                (box),
    .kill               (delta_kill),
    .negative           (delta_negative),
    .ones_complement    (delta_ones_complement),
    .magnitude          (delta_magnitude)
  );

  nbe_r2 distance (
    .stage_clock    (stage_clock[5:3]),
    .negative       (delta_negative),
    .ones_complement(delta_ones_complement),
    .cutoff_squared (configuration[CFG_RC2 +: 24]),
    .switch_squared (configuration[CFG_RON2 +: 24]),
    .kill           (range_kill),
    .r2             (r2),
    .switched       (switched)
  );

  nbe_rsqrt rsqrt (
    .stage_clock(stage_clock[16:6]),
    .r2         (r2),
    .inverse_r  (inverse_r),
    .inverse_r2 (inverse_r2),
    .inverse_r3 (inverse_r3)
  );

  // PAIR CLASS
  logic [19:0] coulomb_factor;
  logic [14:0] rmin;
  logic [23:0] epsilon12;
  logic [20:0] hoff;
  logic [23:0] qoff;

  nbe_pair_class pair_class (
    .stage_clock        (stage_clock[19:2]),
    .stream_index       (stream_index),
    .stationary_index   (stationary_index),
    .mask               (stream_mask),
    .member             (member),
    .stream_lj          (stream_lj),
    .stream_lj14        (stream_lj14),
    .stationary_lj      (stationary_lj),
    .stationary_lj14    (stationary_lj14),
    .nbfix              (stream_nbfix),
    .stationary_type    (stationary_type),
    .inverse_cutoff     (configuration[CFG_INV_ROFF +: 18]),
    .coulomb_constant   (configuration[CFG_KC +: 20]),
    .coulomb_constant_14(configuration[CFG_KC14 +: 20]),
    .kill               (class_kill),
    .coulomb_factor     (coulomb_factor),
    .rmin               (rmin),
    .epsilon12          (epsilon12),
    .hoff               (hoff),
    .qoff               (qoff)
  );

  // LENNARD-JONES AND COULOMB
  logic [29:0] lj_magnitude;
  logic        lj_negative;
  logic [29:0] coulomb_magnitude;
  logic        repel;

  nbe_lj lj (
    .stage_clock  (stage_clock[25:6]),
    .switched     (switched),
    .rmin         (rmin),
    .inverse_r    (inverse_r),
    .epsilon12    (epsilon12),
    .inverse_r2   (inverse_r2),
    .hoff         (hoff),
    .qoff         (qoff),
    .switch_k12   (configuration[CFG_K12 +: 20]),
    .switch_kr    (configuration[CFG_KR +: 20]),
    .magnitude    (lj_magnitude),
    .negative     (lj_negative)
  );

  nbe_coulomb coulomb (
    .stage_clock      (stage_clock[25:2]),
    .stream_charge    (stream_charge),
    .stationary_charge(stationary_charge),
    .coulomb_factor   (coulomb_factor),
    .r2               (r2),
    .inverse_r3       (inverse_r3),
    .inverse_cutoff2  (configuration[CFG_INV_ROFF2 +: 18]),
    .magnitude        (coulomb_magnitude),
    .repel            (repel)
  );

  // FORCES
  nbe_force pair_force (
    .clk                (clk),
    .rst_n              (rst_n),
    .stall              (stall),
    .scan_en            (scan_en),
    .stage_clock        (stage_clock[LAST:3]),
    .delta_negative     (delta_negative),
    .delta_magnitude    (delta_magnitude),
    .lj_magnitude       (lj_magnitude),
    .lj_negative        (lj_negative),
    .coulomb_magnitude  (coulomb_magnitude),
    .repel              (repel),
    .live_27            (live[LAST-1]),
    .live_28            (live[LAST]),
    .swap_28            (swap[LAST]),
    .stationary_valid_28(stationary_valid[LAST]),
    .sf_ready           (sf_ready),
    .pf_data            (pf_data),
    .sf_valid           (sf_valid),
    .sf_data            (sf_data)
  );

  assign pf_valid = valid[LAST];

  // TEST
  // Scan chains are stitched at insertion, so the outputs stay low until then.
  assign scan_out = '0;

endmodule
