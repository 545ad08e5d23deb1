# ------------------------------------------------------------------------------
# clock_bad.tcl : a cut hclk port and an unclocked flop
# ------------------------------------------------------------------------------

# The hclk port is cut from its tree, so that clock reaches no register, and
# one spare flop loses its core clock.
set block [ord::get_db_block]

foreach iterm [[$block findNet hclk] getITerms] {
    $iterm disconnect
}
[[$block findInst spare_1_flop0] findITerm CLK] disconnect
