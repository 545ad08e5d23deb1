# ------------------------------------------------------------------------------
# report_timing.tcl : placed timing in functional mode at both corners
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(REPORT_VIEWS)/*.lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc constraints/gcv_func_100.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# worst endpoints, then the worst core clock path in full
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -corner slow -from [get_clocks clk] -to [get_clocks clk] \
    -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
