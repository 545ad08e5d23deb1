# ------------------------------------------------------------------------------
# spare_group_bad.tcl : spare groups missing a gate, a clock or a reset
# ------------------------------------------------------------------------------

# Group 10 loses its NOR2, a flop of group 20 moves to hclk, and a flop of
# group 30 takes its reset from the tie cell's low output.
set block [ord::get_db_block]

odb::dbInst_destroy [$block findInst spare_10_nor2_1]

set clock [[$block findInst spare_20_flop0] findITerm CLK]
$clock disconnect
$clock connect [$block findNet hclk]

set reset [[$block findInst spare_30_flop1] findITerm RESET_B]
$reset disconnect
$reset connect [[[$block findInst spare_30_tie] findITerm LO] getNet]
