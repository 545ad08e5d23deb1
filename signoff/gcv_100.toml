# ------------------------------------------------------------------------------
# gcv_100.toml : sign-off configuration of the gcv block at 100 MHz
# ------------------------------------------------------------------------------

include = ["signoff/gcv_100.limits.toml", "signoff/gcv_feed.toml", "signoff/gcv_block.toml"]
design  = "design_100.json"

# A saved layout can be judged while the flow works on the next one, with
# -D layout=FOLDER.
[vars]
layout = "build/gcv"

[files]
synth = "build/flow/synth/gcv.v"
def   = "$layout/gcv_final.def"
gds   = "$layout/gcv_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gcv_func_100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcv_shift.sdc"]
