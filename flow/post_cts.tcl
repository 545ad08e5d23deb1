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

# Repair leaves the buffers at the input ports as they are, and a small one
# at the north edge whose register sits beyond a window bank drove over
# 1 mm of wire, past the slew and load limits. Each small port buffer with a
# long net becomes a strong one.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_[12]$} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set box [[$output getNet] getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$length > $::env(PORT_BUFFER_REACH_UM)} {
            $inst swapMaster $port_buffer
            incr resized
        }
    }
}
puts "Port buffers: $resized small buffers with nets over $::env(PORT_BUFFER_REACH_UM) um made [$port_buffer getName]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_report.tcl
