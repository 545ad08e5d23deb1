{
  "top": "gcv",
  "files": [
    "build/b0/src/rtl/gcv_sync.v",
    "build/b0/src/rtl/gcv_reset_sync.v",
    "build/b0/src/rtl/gcv_clock_gate.v",
    "build/b0/src/rtl/gcv_gated_reg.v",
    "build/b0/src/rtl/gcv_sram_512x32.v",
    "build/b0/src/rtl/gcv_sram_256x32.v",
    "build/b0/src/rtl/gcv_prefix_adder.v",
    "build/b0/src/rtl/gcv_carry_save_tree.v",
    "build/b0/src/rtl/gcv_ahb_slave.v",
    "build/b0/src/rtl/gcv_regs.v",
    "build/b0/src/rtl/gcv_lens_multiplier.v",
    "build/b0/src/rtl/gcv_cordic_azimuth.v",
    "build/b0/src/rtl/gcv_cordic_incidence.v",
    "build/b0/src/rtl/gcv_cordic_rotation.v",
    "build/b0/src/rtl/gcv_lens_model.v",
    "build/b0/src/rtl/gcv_tap_capture.v",
    "build/b0/src/rtl/gcv_fit_test.v",
    "build/b0/src/rtl/gcv_corner_unit.v",
    "build/b0/src/rtl/gcv_fetch.v",
    "build/b0/src/rtl/gcv_bank_writer.v",
    "build/b0/src/rtl/gcv_scheduler.v",
    "build/b0/src/rtl/gcv_control.v",
    "build/b0/src/rtl/gcv_lane.v",
    "build/b0/src/rtl/gcv_gather.v",
    "build/b0/src/rtl/gcv_pixel_product.v",
    "build/b0/src/rtl/gcv_pixel_square.v",
    "build/b0/src/rtl/gcv_correlator_sum.v",
    "build/b0/src/rtl/gcv_correlator.v",
    "build/b0/src/rtl/gcv_verdict_multiplier.v",
    "build/b0/src/rtl/gcv_verdict.v",
    "build/b0/src/rtl/gcv_datapath.v",
    "build/b0/src/rtl/gcv.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gcv_tb",
    "files": ["build/b0/src/tb/gcv_tb_fabric.sv", "build/b0/src/tb/gcv_tb.sv"],
    "inc": ["build/b0/src/tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=faults +seed=2",
      "+test=unchecked +seed=3",
      "+test=workload +seed=4",
      "+test=latency +seed=5",
      "+test=scatter +seed=6",
      "+test=drops +seed=7",
      "+test=model_write +seed=8",
      "+test=frame +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2",
      "+test=ahb_resets +seed=11",
      "+test=slots +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcv_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gcv_func_100.sdc"]},
  "goal": {"figure": "bench_tile_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
