# ------------------------------------------------------------------------------
# check_macros.tcl : stop on an illegal macro placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set faults {}
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend faults "$name is off the site grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height != 0 && [$box yMax] != [$core yMax]} {
        lappend faults "$name is off the row grid"
    }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend placed [list $name $box]
}

if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
}
puts "Macros: [llength $placed] placed legally"
