# ------------------------------------------------------------------------------
# antennas.tcl : antenna repair after global route
# ------------------------------------------------------------------------------

# A margin of 30% keeps the nets clear after detailed routing, which lengthens them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
