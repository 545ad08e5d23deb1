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
set macros [dict create]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[string match *sram* $cell]} {
        dict incr macros $unit
        continue
    }
    set part [expr {[llength $path] > 2 && [string match u_* [lindex $path 1]] ? [lindex $path 1] : ""}]
    set area [expr {[dict exists $areas $cell] ? [dict get $areas $cell] : 0.0}]
    set keys [list [list $unit ""]]
    if {$part ne ""} { lappend keys [list $unit $part] }
    foreach key $keys {
        dict incr counts $key
        dict set counts "$key area" [expr {([dict exists $counts "$key area"] ? [dict get $counts "$key area"] : 0.0) + $area}]
    }
}
close $file

# Units of the top level, each followed by its own units where it has them.
set total_cells 0
set total_area 0.0
puts [format "%-30s %8s %12s" Unit Cells "Area (um2)"]
foreach unit [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]] {
    set cells [dict get $counts [list $unit ""]]
    set area [dict get $counts "[list $unit ""] area"]
    set macro [expr {[dict exists $macros $unit] ? " + [dict get $macros $unit] SRAM" : ""}]
    puts [format "%-30s %8d %12.0f%s" $unit $cells $area $macro]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    set parts [lsort -unique [lmap key [dict keys $counts] { expr {[lindex $key 0] eq $unit && [llength $key] == 2 && [lindex $key 1] ne "" ? [lindex $key 1] : [continue]} }]]
    foreach part $parts {
        puts [format "  %-28s %8d %12.0f" $part [dict get $counts [list $unit $part]] [dict get $counts "[list $unit $part] area"]]
    }
}
puts [format "%-30s %8d %12.0f + %d SRAM" Total $total_cells $total_area [tcl::mathop::+ {*}[dict values $macros]]]
