# ------------------------------------------------------------------------------
# floorplan_bad.tcl : a floorplan that the check must refuse
# ------------------------------------------------------------------------------

# One window bank loses its mirroring, another is pushed flush with the east
# edge that its address pins face, one tap pin moves to the north edge, and
# the first scan chain loses its link from the scan input.
set block [ord::get_db_block]

set bank [$block findInst u_win_bank0.u_macro]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]

set bank [$block findInst u_win_bank1.u_macro]
set box [$bank getBBox]
set core [$block getCoreArea]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + [$core xMax] - [$box xMax]}] [$box yMin]

set die [$block getDieArea]
foreach pin [[$block findBTerm tap_valid] getBPins] {
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set width [$shape getDX]
    set height [$shape getDY]
    odb::dbBox_destroy $shape
    odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $width}] \
        [expr {[$die xMax] / 2 + $height}] [$die yMax]
}

foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
    $iterm disconnect
}
