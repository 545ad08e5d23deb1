# ------------------------------------------------------------------------------
# post_place.tcl : spares, scan chains and timing checks after placement
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/allocator_place.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
global_connect

source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl
