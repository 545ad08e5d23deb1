# ------------------------------------------------------------------------------
# check_sdc.tcl : stop on constraints that match nothing
# ------------------------------------------------------------------------------

# The timer only warns when an SDC query finds nothing, and the database keeps
# the constraints without them. The step that read the SDC is searched instead.
set log_file $::env(LOG_DIR)/1_synth.log
set log [open $log_file]
set unmatched [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|does nothing).*$} [read $log]]
close $log

if {[llength $unmatched]} {
    puts [join $unmatched \n]
    error "[llength $unmatched] constraints in $::env(SDC_FILE) match nothing"
}
puts "Constraints: every query matched"
