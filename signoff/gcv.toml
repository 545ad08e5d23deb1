# ------------------------------------------------------------------------------
# gcv.toml : sign-off configuration of the gcv block
# ------------------------------------------------------------------------------

include = ["signoff/gcv.limits.toml", "signoff/gcv_feed.toml", "signoff/gcv_block.toml"]
design  = "design.json"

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
sdc  = ["constraints/gcv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcv_shift.sdc"]
