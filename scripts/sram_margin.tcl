# ------------------------------------------------------------------------------
# sram_margin.tcl : SRAM path slack under a doubled macro derate
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only. The constraints derate their delays by
# 1.10, and this report shows how much of the margin is left at 2.0.
set signed_derate 1.10
set margin_derate 2.0

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set missing {}
foreach file [list $::env(SRAM_NETLIST) $::env(SRAM_SPEF) $::env(SRAM_SDC) {*}$::env(SRAM_LIBS)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    puts "SRAM MARGIN: missing inputs [join $missing {, }]"
    exit 1
}

foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SRAM_NETLIST)
link_design gcv
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

set srams {}
foreach cell [get_cells *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} { lappend srams $cell }
}
if {![llength $srams]} {
    puts "SRAM MARGIN: no SRAM instance in $::env(SRAM_NETLIST)"
    exit 1
}

# ------------------------------------------------------------------------------
# Worst setup slack from and to each SRAM
# ------------------------------------------------------------------------------

# Read data leaves on the falling edge of the SRAM clock and is captured on
# the next rising edge, so these paths have half a period.
proc worst {direction pins} {
    set paths [find_timing_paths $direction $pins -path_delay max -group_path_count 100 -endpoint_path_count 1]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
            set found [list $slack [get_full_name $pin]]
        }
    }
    return $found
}

proc sram_slacks {srams} {
    set result {}
    foreach sram $srams {
        set name [get_full_name $sram]
        set clocks [get_pins -of_objects $sram -filter "direction == input && name =~ clk*"]
        set inputs [get_pins -of_objects $sram -filter "direction == input && name !~ clk*"]
        dict set result $name read [worst -from $clocks]
        dict set result $name write [worst -to $inputs]
    }
    return $result
}

# The setup time of an SRAM input is a check of the macro, so the doubled
# derate is put on its checks as well as on its delays.
set_timing_derate -late $signed_derate -cell_delay [get_lib_cells */sky130_sram_*]
set signed [sram_slacks $srams]
set_timing_derate -late $margin_derate -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late $margin_derate -cell_check [get_lib_cells */sky130_sram_*]
set margin [sram_slacks $srams]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-24s %-6s %10s %10s  %s" instance paths $signed_derate $margin_derate "worst path at $margin_derate"]
set negative 0
foreach sram $srams {
    set name [get_full_name $sram]
    foreach kind {read write} {
        lassign [dict get $signed $name $kind] before
        lassign [dict get $margin $name $kind] after pin
        if {$after eq ""} {
            puts [format "%-24s %-6s %10s %10s  %s" $name $kind - - "no constrained path"]
            continue
        }
        if {$after < 0} { incr negative }
        set through [expr {$kind eq "read" ? "to $pin" : "from $pin"}]
        puts [format "%-24s %-6s %10.3f %10.3f  %s" $name $kind $before $after $through]
    }
}
puts "SRAM MARGIN: $negative of [expr {2 * [llength $srams]}] path groups negative at an SRAM derate of $margin_derate"
