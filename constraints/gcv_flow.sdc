# ------------------------------------------------------------------------------
# gcv_flow.sdc : layout flow constraints, with test controls free
# ------------------------------------------------------------------------------

source constraints/gcv_func_100.sdc

# The layout flow times one mode. Freeing the test controls lets repair see
# the shift paths and the reset bypass as well as the functional paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_input_delay {*}$core_edge -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]

# Stepping B0 adds spare cells to bit 4 of the register read data (the
# UNCHECKED bit), behind the STATUS read select, and can resize nothing, so
# the layout closes both paths with the 2.5 ns that the specification
# reserves for them. Sign-off times them at the full period.
set_max_delay 7.5 -to [get_pins -of_objects [get_cells {u_regs.reg_rdata?4?*}] -filter "direction == input && name == D"]
set_max_delay 7.5 -through [get_nets u_regs.status_read_select]
