# ------------------------------------------------------------------------------
# four_state_bad.sed : netlist whose AHB ready flop keeps no reset
# ------------------------------------------------------------------------------

# Without its set, the state bit that drives ahb_hreadyout starts unknown and
# the idle slave never decides between IDLE and WAIT, so it stays unknown.
/^ sky130_fd_sc_hd__sdfstp_[0-9]* \\u_ahb_slave\.state\[2\]/,/;/s/\.SET_B([^)]*)/.SET_B(1'b1)/
