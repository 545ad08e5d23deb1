# ------------------------------------------------------------------------------
# outline.tcl : die and core boxes from the core area
# ------------------------------------------------------------------------------

# Prints "x1 y1 x2 y2" in um for the core or the die of a 4:3 core of the
# given area. The core keeps four rows and 22 sites of margin on each side.
lassign $argv area which

set site 0.46
set row  2.72
set margin_x [expr {22 * $site}]
set margin_y [expr {4 * $row}]

set width  [expr {round(sqrt($area * 4.0 / 3.0) / $site) * $site}]
set height [expr {round(sqrt($area * 3.0 / 4.0) / $row) * $row}]

if {$which eq "core"} {
    puts [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
} else {
    puts [format "%.2f %.2f %.2f %.2f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
}
