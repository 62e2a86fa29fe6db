{
  "top": "rpe_regs_unit",
  "files": [
    "build/sylph_rpe_100_meco/rtl/rpe_pkg.sv",
    "build/sylph_rpe_100_meco/rtl/rpe_regs.sv",
    "eco/rpe_regs_unit.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rpe_regs_tb",
    "files": ["eco/rpe_regs_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": ["+seed=1", "+seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
