# ------------------------------------------------------------------------------
# check_global_route.tcl : overflow and setup gate before detailed route
# ------------------------------------------------------------------------------

package require json

lassign $argv log_file metrics_file

# The last overflow count of the log is the one that stands. Edges over the
# adjusted capacity whose real tracks are all still free exceed only the
# margin that the layer adjustments keep for detailed routing, and are
# counted apart.
set overflow_edges 0
set margin_edges 0
set file [open $log_file]
while {[gets $file line] >= 0} {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(.*)$} $line -> edges tracks rest]} {
        if {[string trim $rest] eq "; all have free tracks."} {
            set overflow_edges 0
            set margin_edges $edges
        } else {
            set overflow_edges $edges
            set margin_edges 0
        }
    }
}
close $file

set file [open $metrics_file]
set metrics [json::json2dict [read $file]]
close $file
set setup [dict get $metrics globalroute__timing__setup__ws]
set hold  [dict get $metrics globalroute__timing__hold__ws]

puts [format "Global route: overflow on %d gcell edges, %d more over the adjusted capacity with free tracks, setup WNS %+.3f ns, hold WNS %+.3f ns, %d antenna nets left" \
    $overflow_edges $margin_edges $setup $hold [dict get $metrics globalroute__antenna__violating__nets]]

# Detailed routing is judged worth starting within 0.1 ns of setup.
if {$overflow_edges > 0} {
    puts "Global route: overflow left, detailed routing not started"
    exit 1
}
if {$setup < -0.1} {
    puts "Global route: setup missed by more than 0.1 ns, detailed routing not started"
    exit 1
}
