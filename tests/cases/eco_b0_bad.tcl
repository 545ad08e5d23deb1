# ------------------------------------------------------------------------------
# eco_b0_bad.tcl : B0 change without spare inverters on long nets
# ------------------------------------------------------------------------------

# Every signal then reaches its spare gate straight from its own driver,
# over wires far longer than a spare cell can drive.
set ::hop_um      100000.0
set ::weak_hop_um 100000.0
