# ------------------------------------------------------------------------------
# post_cts.tcl : port budgets and timing repair on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(GCV_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_report.tcl
