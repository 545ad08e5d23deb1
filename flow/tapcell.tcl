# ------------------------------------------------------------------------------
# tapcell.tcl : row cutting, keep-outs and well taps
# ------------------------------------------------------------------------------

# Rows stop short of each macro by the halo, which keeps cells off the SRAM
# pins and leaves room for their wiring.
tapcell -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO_UM) \
    -halo_width_y $::env(MACRO_HALO_UM)
