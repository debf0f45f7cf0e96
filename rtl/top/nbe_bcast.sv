// Broadcast launch register with the preload and configuration record.
module nbe_bcast
  import nbe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  stall,
  input  logic                                  scan_en,

  // PARAMETER STAGE
  input  logic                                  slot_valid,
  input  logic                                  slot_swap,
  input  logic                                  slot_tag,
  input  logic                                  slot_end,
  input  logic                                  slot_member,
  input  logic [STORE_USED_BITS-1:0]            slot_atom,
  input  logic [LJ_BITS-1:0]                    lj,
  input  logic [LJ_BITS-1:0]                    lj14,
  input  logic [NBFIX_ENTRIES*NBFIX_BITS-1:0]   nbfix,

  // PRELOAD AND CONFIGURATION
  input  logic [BC_MASK-1:0]                    store_fields,     // atom read in the previous cycle
  input  logic                                  stationary_valid,
  input  logic                                  stage_load,       // store output holds a preload atom
  input  logic                                  record_load,      // LJ outputs hold its rows
  input  logic                                  config_load,
  input  logic [CFG_BITS-1:0]                   config_record,

  // LAUNCH STAGE
  output logic                                  launch_swap,
  output logic                                  launch_tag,
  output logic                                  launch_end,
  output logic [ATOM_INDEX_BITS-1:0]            launch_index,

  // BROADCAST
  output logic                                  bc_valid,
  output logic                                  bc_swap,
  output logic                                  bc_member,
  output logic [BC_BITS-1:0]                    bc_data
);

  logic [BC_BITS-1:0]          launch_data;
  logic                        launch_clock;
  logic [BC_MASK-1:0]          stage_fields;
  logic                        stage_valid;
  logic                        stage_clock;
  logic [BC_VALID:0]           side_low;
  logic [CFG_BITS-1:BC_VALID+1] side_config;
  logic [PRELOAD_BITS-1:BC_LJ] side_lj;
  logic [PRELOAD_BITS-1:0]     side_record;
  logic                        side_low_clock;
  logic                        side_config_clock;
  logic                        side_lj_clock;

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
      bc_swap <= 1'b0;
      bc_member <= 1'b0;
      launch_tag <= 1'b0;
      launch_end <= 1'b0;
    end else if (~stall) begin
      bc_valid <= slot_valid;
      bc_swap <= slot_swap;
      bc_member <= slot_member;
      launch_tag <= slot_tag;
      launch_end <= slot_end;
    end
  end

  nbe_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    launch_data <= {nbfix, lj14, lj, slot_atom};
  end

  assign launch_swap = bc_swap;
  assign launch_index = launch_data[BC_INDEX +: ATOM_INDEX_BITS];

  // PRELOAD STAGING
  // The atom fields wait one cycle here for the LJ rows that their type addresses.
  nbe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_fields <= store_fields;
    stage_valid <= stationary_valid;
  end

  // SIDE RECORD
  // Bits up to the valid bit carry a preload or the configuration, the mask
  // positions only the configuration, the LJ positions only a preload.
  nbe_clock_gate u_side_low_gate (
    .clk         (clk),
    .enable      (record_load | config_load),
    .test_enable (scan_en),
    .gated_clock (side_low_clock)
  );

  nbe_clock_gate u_side_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clock (side_config_clock)
  );

  nbe_clock_gate u_side_lj_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clock (side_lj_clock)
  );

  always_ff @(posedge side_low_clock) begin
    if (config_load) begin
      side_low <= config_record[BC_VALID:0];
    end else begin
      side_low <= {stage_valid, stage_fields};
    end
  end

  always_ff @(posedge side_config_clock) begin
    side_config <= config_record[CFG_BITS-1:BC_VALID+1];
  end

  always_ff @(posedge side_lj_clock) begin
    side_lj <= {lj14, lj};
  end

  assign side_record = {side_lj, side_config, side_low};

  // BROADCAST MULTIPLEXER
  // bc_data carries the side record in the cycle after a configuration or
  // record load. The select is registered beside the multiplexer, one copy for
  // each SELECT_SLICE bits: one register for all PRELOAD_BITS multiplexers took
  // 270 ps of the cycle to reach them, and the broadcast then missed setup at
  // the far tiles by 95 ps after placement (run array-place-4).
  localparam int SELECT_SLICE = 20;
  localparam int SELECT_COPIES = (PRELOAD_BITS + SELECT_SLICE - 1) / SELECT_SLICE;

  logic [SELECT_COPIES-1:0]    side_select;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    localparam int LOW = c * SELECT_SLICE;
    localparam int WIDTH = (PRELOAD_BITS - LOW < SELECT_SLICE) ? PRELOAD_BITS - LOW : SELECT_SLICE;

    // keep: the copies are equal registers, which synthesis would merge into one.
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        side_select[c] <= 1'b0;
      end else begin
        side_select[c] <= config_load | record_load;
      end
    end

    assign bc_data[LOW +: WIDTH] = side_select[c] ? side_record[LOW +: WIDTH] : launch_data[LOW +: WIDTH];
  end
  assign bc_data[BC_BITS-1:PRELOAD_BITS] = launch_data[BC_BITS-1:PRELOAD_BITS];

endmodule
