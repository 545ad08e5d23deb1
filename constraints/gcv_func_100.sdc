# ------------------------------------------------------------------------------
# gcv_func_100.sdc : functional mode constraints at 100 MHz
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode runs with scan disabled and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their cell delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Drivers, loads and limits
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge  [at_mean_arrival hclk]

# tile tap
set_input_delay {*}$core_edge -max 4.4 [get_ports tap_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports tap_*]

# read link
set_input_delay  {*}$core_edge -max 6.3 [get_ports {rd_credit rd_rsp_*}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {rd_credit rd_rsp_*}]
set_output_delay {*}$core_edge -max 6.3 [get_ports rd_req_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports rd_req_*]

# AHB-Lite
set_input_delay  {*}$bus_edge -max 9.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$bus_edge -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$bus_edge -max 9.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# interrupt
set_output_delay {*}$core_edge -max 5.6 [get_ports irq]
set_output_delay {*}$core_edge -min 0.0 [get_ports irq]

# scan chains, idle in this mode
set_input_delay  {*}$bus_edge  -max 5.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$bus_edge  -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_edge  -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_edge  -min 0.0 [get_ports {scan_out[0]}]
set_input_delay  {*}$core_edge -max 5.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 5.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a two-flop
# synchronizer, so its paths get a bound on setup and no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB-Lite releases hresetn just after a rising HCLK edge, and the slave's
# transfer state leaves reset at the next edge, so hresetn has the bus budget
# and its recovery and removal are timed like any bus input.
set_input_delay {*}$bus_edge -max 9.0 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The AHB request and acknowledge toggles pass through two-flop synchronizers,
# and the address, write data and read data stay in their registers until the
# far side has seen the toggle. A bound of one core period keeps each crossing
# shorter than the two-cycle synchronizer delay, and hold is not checked.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
