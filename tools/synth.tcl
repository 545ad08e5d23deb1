# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of gcv
# ------------------------------------------------------------------------------

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

set_thread_count 8

# libraries, standard cells first for the units
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}

# Registers keep their RTL names and are never merged, so that the RTL and
# netlist checks pair them one to one. Flops keep their polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its
# modules, so that every cell name of the flat netlist starts with its unit.
set_keep_hierarchy -all -across

read_rtl -top gcv {*}$rtl_files
link_design gcv
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as instantiated, the always-enabled ones included.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/gcv.v

report_cell_usage > $out_dir/cells.rpt
report_design_area
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns
