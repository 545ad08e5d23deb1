# ------------------------------------------------------------------------------
# gcv_b0_100.toml : sign-off configuration of gcv stepping B0 at 100 MHz
# ------------------------------------------------------------------------------

include = ["signoff/gcv_100.limits.toml", "signoff/gcv_feed.toml", "signoff/gcv_block.toml"]
name    = "gcv_b0_100"
design  = "eco/design_b0_100.json"

[vars]
layout = "build/b0/layout"

[files]
synth = "build/b0/synth/gcv.v"
def   = "$layout/gcv_b0_final.def"
gds   = "$layout/gcv_b0_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The spare flops already sit on clk leaves, so reconnecting their data,
# reset and gate pins leaves the clock tree's cells and sinks as they were.
[frozen]
start = "build/gcv/gcv_final.def"
keep  = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gcv_func_100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcv_shift.sdc"]
