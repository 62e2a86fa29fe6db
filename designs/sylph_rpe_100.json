{
  "top": "sylph_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/grade/rpe_sram_512x32.sv",
    "rtl/rpe_async_fifo.sv",
    "rtl/rpe_ring_cdc.sv",
    "rtl/rpe_ring_node.sv",
    "rtl/rpe_regs.sv",
    "rtl/rpe_stripe_rx.sv",
    "rtl/rpe_cal_mapper.sv",
    "rtl/rpe_resampler_scale.sv",
    "rtl/rpe_resampler_length_cordic.sv",
    "rtl/rpe_resampler_angle_cordic.sv",
    "rtl/rpe_resampler_divider.sv",
    "rtl/rpe_resampler_arc_divider.sv",
    "rtl/grade/rpe_resampler_fifo.sv",
    "build/sylph_rpe_100/rtl/rpe_resampler.sv",
    "rtl/rpe_buffer_ctrl.sv",
    "rtl/rpe_corr_lane.sv",
    "rtl/rpe_corr_search.sv",
    "rtl/rpe_gn_multiplier.sv",
    "rtl/rpe_gn_divider.sv",
    "rtl/rpe_gn_sincos.sv",
    "rtl/rpe_gn_bilinear.sv",
    "rtl/rpe_gn_normal.sv",
    "rtl/rpe_gn_solver.sv",
    "rtl/rpe_gn_refiner.sv",
    "rtl/rpe_wear_tx.sv",
    "build/sylph_rpe_100/rtl/sylph_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sylph_rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb_cases.sv",
      "tb/rpe_tb_stripe_driver.sv",
      "tb/rpe_tb_wear_monitor.sv",
      "tb/rpe_tb_ring_master.sv",
      "tb/sylph_rpe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=ring +then=reply_forward",
      "+test=backpressure +seed=2 +then=wear_hold_stream",
      "+test=backpressure +seed=7 +then=spacing_write",
      "+test=edges +then=wear_hold_status",
      "+test=late +then=grid_low",
      "+test=reset_core",
      "+test=reset_ring +seed=3 +then=ring_release",
      "+test=reset_cdc +seed=4 +ring_ns=40.29 +then=reset_request",
      "+test=reset_cdc +seed=9 +ring_ns=39.83 +then=reset_request",
      "+test=reset_both +seed=5",
      "+test=reset_both +seed=6 +ring_ns=40.17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpe_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sylph_rpe_100_func.sdc", "constraints/sylph_rpe_100_shift.sdc"]},
  "goal": {"figure": "bench_profile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
