# ------------------------------------------------------------------------------
# allocator_place.tcl : outstanding count beside the slot grant's loads
# ------------------------------------------------------------------------------

# B0 gates the grant with bit 3 of the outstanding count through spare cells,
# and each 250 um between the count and the grant's loads costs a spare
# inverter of about 0.55 ns at the slow corner. The count registers are
# therefore moved from their global placement to the centre of the grant's
# loads, ahead of the extra spare groups that follow them, and legalised
# with the rest.
set block [ord::get_db_block]
set grant [$block findNet $::env(ALLOCATOR_GRANT_NET)]
if {$grant eq "NULL"} {
    error "allocator placement: no net $::env(ALLOCATOR_GRANT_NET)"
}

set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$grant getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr loads
}
if {!$loads} {
    error "allocator placement: $::env(ALLOCATOR_GRANT_NET) has no loads"
}
set x [expr {round($sum_x / double($loads))}]
set y [expr {round($sum_y / double($loads))}]

set moved 0
foreach inst [$block getInsts] {
    if {![string match $::env(ALLOCATOR_COUNT_CELLS) [$inst getName]]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
}
if {$moved != 4} {
    error "allocator placement: $moved registers match $::env(ALLOCATOR_COUNT_CELLS), expected 4"
}
set micron [$block getDbUnitsPerMicron]
puts [format "Allocator placement: %d count registers to (%.0f, %.0f), the centre of %d grant loads" \
    $moved [expr {$x / double($micron)}] [expr {$y / double($micron)}] $loads]
