# ------------------------------------------------------------------------------
# power_corners.tcl : workload power at one corner
# ------------------------------------------------------------------------------

# The activity, the SRAM power views and the port loads are those that the
# sign-off run of POWER_RUN used for its power and IR analysis, so the typical
# figure repeats that run's and another corner differs only by its cells and
# extraction. Each corner runs alone, so that no view of another corner is
# loaded beside it.
set run      $::env(POWER_RUN)
set corner   $::env(POWER_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $run/power/macro*.lib]] {
    read_liberty $lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(POWER_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $run/parasitics/$::env(POWER_EXTRACTION).spef

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power

set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { incr srams }
}
puts [format "POWER %s %.2f mW from the views, %d SRAMs" $corner [expr {$total * 1e3}] $srams]
