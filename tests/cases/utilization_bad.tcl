# ------------------------------------------------------------------------------
# utilization_bad.tcl : a core too small and too tall to pass
# ------------------------------------------------------------------------------

# The rows above 1800 um are removed, which leaves a core of 2708 x 1787 um
# (aspect 1.52) at about 52% utilization.
set block [ord::get_db_block]
set top [expr {1800 * [$block getDbUnitsPerMicron]}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $top} {
        odb::dbRow_destroy $row
    }
}
