# ------------------------------------------------------------------------------
# spare_spacing_bad.tcl : a spare group left alone in its neighbourhood
# ------------------------------------------------------------------------------

# Every group within 220 um of group 50 is removed, so its nearest neighbour
# lies more than 150 um away and the space around it is out of reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        dict lappend members $number $inst
    }
}
set anchor_x [[[$block findInst spare_50_tie] getBBox] xMin]
set anchor_y [[[$block findInst spare_50_tie] getBBox] yMin]
dict for {number insts} $members {
    set box [[lindex $insts 0] getBBox]
    set distance [expr {hypot([$box xMin] - $anchor_x, [$box yMin] - $anchor_y) / $dbu}]
    if {$number != 50 && $distance < 220} {
        foreach inst $insts {
            odb::dbInst_destroy $inst
        }
    }
}
