{
  "top": "nbe_tile",
  "files": [
    "rtl/common/nbe_pkg.sv",
    "rtl/common/nbe_clock_gate.sv",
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
    "rtl/tile/nbe_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nbe_tile_tb",
    "files": ["tb/nbe_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=pairs", "+test=stall", "+test=drain"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nbe_arith.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/nbe_tile/config.mk", "sdc": ["constraints/nbe_tile.func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
