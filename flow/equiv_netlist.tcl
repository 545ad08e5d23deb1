# ------------------------------------------------------------------------------
# equiv_netlist.tcl : placed netlist without the scan outputs
# ------------------------------------------------------------------------------

read_db $::env(EQUIV_ODB)

# The scan outputs are not in the RTL's function, so their ports go. Their
# chains stay, and the scan enable is held off in the comparison.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(EQUIV_NETLIST)
