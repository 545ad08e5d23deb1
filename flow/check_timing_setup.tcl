# ------------------------------------------------------------------------------
# check_timing_setup.tcl : stop on unconstrained endpoints
# ------------------------------------------------------------------------------

# check_setup only warns, so its report is read back and any finding stops the
# flow. The resets carry no input delay on purpose, so that check is left out.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
    puts $report
    error "check_setup has findings"
}
puts "Timing setup: no unconstrained endpoint, unclocked register or loop"
