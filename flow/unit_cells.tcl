# ------------------------------------------------------------------------------
# unit_cells.tcl : cell count and area by unit
# ------------------------------------------------------------------------------

# Reads a flat netlist whose cell names start with their unit's instance name,
# and the Liberty files that give the areas.
lassign $argv netlist
set areas [dict create]
foreach library [lrange $argv 1 end] {
    set file [open $library]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
        if {$cell ne "" && [regexp {^\s*area\s*:\s*([\d.]+)} $line -> area]} {
            dict set areas $cell $area
            set cell ""
        }
    }
    close $file
}

set file [open $netlist]
set counts [dict create]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    if {[string match {*\[*\]} $unit]} { set unit "(top)" }
    set kind [expr {[string match *sram* $cell] ? "macros" : "cells"}]
    dict incr counts "$unit $kind"
    set area [expr {[dict exists $areas $cell] ? [dict get $areas $cell] : 0.0}]
    dict set counts "$unit area" [expr {([dict exists $counts "$unit area"] ? [dict get $counts "$unit area"] : 0.0) + $area}]
}
close $file

set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
set total_cells 0
set total_area 0.0
puts [format "%-24s %8s %12s" Unit Cells "Area (um2)"]
foreach unit $units {
    set cells [expr {[dict exists $counts "$unit cells"] ? [dict get $counts "$unit cells"] : 0}]
    set area [dict get $counts "$unit area"]
    set macros [expr {[dict exists $counts "$unit macros"] ? " + [dict get $counts "$unit macros"] SRAM" : ""}]
    puts [format "%-24s %8d %12.0f%s" $unit $cells $area $macros]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts [format "%-24s %8d %12.0f" Total $total_cells $total_area]
