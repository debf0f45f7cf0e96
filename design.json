{
  "top": "nbe_array",
  "files": [
    "rtl/common/nbe_pkg.sv",
    "rtl/common/nbe_clock_gate.sv",
    "rtl/common/nbe_reset_sync.sv",
    "rtl/common/nbe_sram_256x256.sv",
    "rtl/common/nbe_sram_64x256.sv",
    "rtl/common/nbe_sram_64x28.sv",
    "rtl/common/nbe_tmul.sv",
    "rtl/tile/nbe_delay.sv",
    "rtl/tile/nbe_seed_rom.sv",
    "rtl/tile/nbe_stationary.sv",
    "rtl/tile/nbe_delta.sv",
    "rtl/tile/nbe_r2.sv",
    "rtl/tile/nbe_rsqrt.sv",
    "rtl/tile/nbe_pair_class.sv",
    "rtl/tile/nbe_lj.sv",
    "rtl/tile/nbe_coulomb.sv",
    "rtl/tile/nbe_force.sv",
    "rtl/tile/nbe_tile.sv",
    "rtl/top/nbe_id_in.sv",
    "rtl/top/nbe_atom_store.sv",
    "rtl/top/nbe_param.sv",
    "rtl/top/nbe_ctrl.sv",
    "rtl/top/nbe_bcast.sv",
    "rtl/top/nbe_tree.sv",
    "rtl/top/nbe_force_out.sv",
    "rtl/top/nbe_axil.sv",
    "rtl/top/nbe_regs.sv",
    "rtl/top/nbe_array.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nbe_array_tb",
    "files": ["tb/nbe_array_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +seeds=3",
      "+test=edges",
      "+test=groups",
      "+test=count1000",
      "+test=count1023",
      "+test=members",
      "+test=short_groups",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=access"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nbe_arith.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "fakeram7_64x28", "nbe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nbe_array/config.mk", "sdc": ["constraints/nbe_array.func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
