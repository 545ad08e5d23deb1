# ------------------------------------------------------------------------------
# gcv_100.limits.toml : sign-off limits of the gcv block at 100 MHz
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000            # ceiling, twice the 38,000-cell estimate

[limits]
ir_drop_pct = 3          # per rail, at 5 mW per SRAM

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.38]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "tap_*"
modes    = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 5.6]

# ------------------------------------------------------------------------------
# Performance
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 100

[[goal]]
figure = "bench_tile_interval_cycles"
max    = 128

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 4:3 core at 46% utilization of the frozen RTL's routed cells and macros
# (0.725 mm2 and 1.804 mm2), with the core's margin to the die
[[goal]]
figure = "die_area_um2"
max    = 5610000

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Workload power at the typical corner, 5 mW per SRAM included, and the clock
# network's share of it, with the quiet registers behind clock gates, at the
# energy per cycle of the 80 MHz goals
[[goal]]
figure = "power_mw"
max    = 112

[[goal]]
figure = "clock_power_mw"
max    = 30
