# ------------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew at flops and macros
# ------------------------------------------------------------------------------

# Arrivals are the late ones of the slow corner, derates included, and are
# read pin by pin, because the skew report pairs only registers with a path.
proc report_insertion {clock kind arrivals} {
    if {![llength $arrivals]} return
    set sorted [lsort -real $arrivals]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock tree: %-4s %-6s %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $kind [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

set macro_pins [get_pins -of_objects [get_cells * -filter "is_memory"] -filter "is_clock"]

foreach clock {clk hclk} {
    set flops {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        lappend flops [get_property $pin arrival_max_rise]
    }
    set macros {}
    foreach pin $macro_pins {
        if {[get_full_name [get_property $pin clocks]] eq $clock} {
            lappend macros [get_property $pin arrival_max_rise]
        }
    }
    report_insertion $clock flops $flops
    report_insertion $clock macros $macros
    report_insertion $clock all [concat $flops $macros]
}

report_clock_latency -scenes slow -digits 3
report_clock_skew -scenes slow -digits 3
