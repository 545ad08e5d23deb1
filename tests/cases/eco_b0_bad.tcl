# ------------------------------------------------------------------------------
# eco_b0_bad.tcl : B0 change with a spare inverter every 10 um
# ------------------------------------------------------------------------------

# Every signal takes a spare inverter each 10 um on its way to its spare
# gate, which spends more than the 30 spare gates that a change may use.
set ::hop_um      10.0
set ::weak_hop_um 10.0
