# ------------------------------------------------------------------------------
# congestion.tcl : trial global route of the placed design
# ------------------------------------------------------------------------------

read_db $::env(CONGESTION_ODB)

set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met3-met4

# The route is a trial: overflow is reported, not repaired, and the result is
# not kept.
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

# overflow by 150 um tile, most crowded first
set file [open $::env(CONGESTION_REPORT)]
set tiles [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
        dict incr tiles "[expr {int($x / 150) * 150}] [expr {int($y / 150) * 150}]"
    }
}
close $file
set ranked [lsort -integer -decreasing -stride 2 -index 1 $tiles]
puts "Congestion: [expr {[llength $ranked] / 2}] tiles of 150 um hold overflowing gcells"
foreach {tile count} [lrange $ranked 0 19] {
    lassign $tile x y
    puts [format "Congestion: %4d gcells at x %4d-%4d um, y %4d-%4d um" $count $x [expr {$x + 150}] $y [expr {$y + 150}]]
}
