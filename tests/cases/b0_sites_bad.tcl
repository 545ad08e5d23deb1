# ------------------------------------------------------------------------------
# b0_sites_bad.tcl : respin sites without spares or strobe
# ------------------------------------------------------------------------------

# Every spare cell within 200 um of the outstanding count goes, and the
# STATUS read select loses its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string match u_control.u_fetch.outstanding_count* [$inst getName]]} {
        set anchor [$inst getBBox]
    }
}

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax] - [$anchor xMin] - [$anchor xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax] - [$anchor yMin] - [$anchor yMax]) / 2.0}]
    if {hypot($dx, $dy) < 200 * $dbu} {
        odb::dbInst_destroy $inst
    }
}

set net [$block findNet u_regs.status_read_select]
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
