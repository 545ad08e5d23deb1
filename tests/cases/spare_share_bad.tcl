# ------------------------------------------------------------------------------
# spare_share_bad.tcl : spare groups without their flops
# ------------------------------------------------------------------------------

# Both flops of every group are removed, which leaves less than 1% of the cell
# area in spare cells.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop\d$} [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
