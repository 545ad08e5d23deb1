# ------------------------------------------------------------------------------
# spare_map_b0.sed : DEF with one spare NAND2 put to use
# ------------------------------------------------------------------------------

# Input A of spare_5_nand2_1 leaves its tie for the STATUS read select, a
# stand-in for a respin that uses one spare gate.
s/^\(    - spare_5_low .*\)( spare_5_nand2_1 A ) /\1/
s/^\(    - u_regs\.status_read_select \)/\1( spare_5_nand2_1 A ) /
