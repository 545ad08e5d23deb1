# ------------------------------------------------------------------------------
# padding.tcl : placement padding before legalisation
# ------------------------------------------------------------------------------

# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
