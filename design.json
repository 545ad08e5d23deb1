{
  "top": "gcv",
  "files": [
    "rtl/gcv_sync.v",
    "rtl/gcv_reset_sync.v",
    "rtl/gcv_clock_gate.v",
    "rtl/gcv_gated_reg.v",
    "rtl/gcv_sram_512x32.v",
    "rtl/gcv_sram_256x32.v",
    "rtl/gcv_prefix_adder.v",
    "rtl/gcv_carry_save_tree.v",
    "rtl/gcv_ahb_slave.v",
    "rtl/gcv_regs.v",
    "rtl/gcv_lens_multiplier.v",
    "rtl/gcv_cordic_azimuth.v",
    "rtl/gcv_cordic_incidence.v",
    "rtl/gcv_cordic_rotation.v",
    "rtl/gcv_lens_model.v",
    "rtl/gcv_tap_capture.v",
    "rtl/gcv_fit_test.v",
    "rtl/gcv_corner_unit.v",
    "rtl/gcv_fetch.v",
    "rtl/gcv_bank_writer.v",
    "rtl/gcv_scheduler.v",
    "rtl/gcv_control.v",
    "rtl/gcv_lane.v",
    "rtl/gcv_gather.v",
    "rtl/gcv_pixel_product.v",
    "rtl/gcv_pixel_square.v",
    "rtl/gcv_correlator_sum.v",
    "rtl/gcv_correlator.v",
    "rtl/gcv_verdict_multiplier.v",
    "rtl/gcv_verdict.v",
    "rtl/gcv_datapath.v",
    "rtl/gcv.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gcv_tb",
    "files": ["tb/gcv_tb_fabric.sv", "tb/gcv_tb.sv"],
    "inc": [],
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
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gcv_func.sdc"]},
  "goal": {"figure": "bench_tile_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
