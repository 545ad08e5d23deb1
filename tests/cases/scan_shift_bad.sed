# ------------------------------------------------------------------------------
# scan_shift_bad.sed : netlist with one scan flop out of shift mode
# ------------------------------------------------------------------------------

# The irq flop keeps its scan data link but loses its scan enable, so the
# chain traces whole and breaks only in simulation.
/^ sky130_fd_sc_hd__sdfrtp_[0-9]* \\u_regs\.irq\$/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
