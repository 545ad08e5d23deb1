# ------------------------------------------------------------------------------
# sram_gate_slack.tcl : setup slack at the SRAM port clock gates
# ------------------------------------------------------------------------------

# Each port's gate takes its enable from the port's select, which also drives
# the macro's csb pin, so both are listed side by side. The gate's check is the
# cell's own latch setup; the csb figure rests on the typical-only SRAM view.
set platform $::env(FLOW_HOME)/platforms/sky130hd
foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(GATE_VIEWS)/*.lef] {
    read_lef $lef
}
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
source $::env(GATE_SDC)
set_propagated_clock [all_clocks]

set gates [get_pins -quiet *.u_p?_clock_gate.u_cell/GATE]
if {[llength $gates] != 14} {
    puts "SRAM GATES: [llength $gates] port gates found, 14 expected"
    exit 1
}
set worst inf
foreach pin [lsort [lmap pin $gates {get_full_name $pin}]] {
    regexp {^(.*)\.u_p([01])_clock_gate} $pin -> memory port
    set gate_slack [get_property [get_pins $pin] slack_max]
    set csb_slack [get_property [get_pins $memory.u_macro/csb$port] slack_max]
    if {$gate_slack eq "" || $gate_slack eq "INF"} {
        puts "SRAM GATES: $pin is not timed"
        exit 1
    }
    set worst [expr {min($worst, $gate_slack)}]
    puts [format "%-16s port %s  gate enable %6.3f ns  csb %6.3f ns" $memory $port $gate_slack $csb_slack]
}
puts [format "SRAM GATES: worst enable slack %.3f ns" $worst]
