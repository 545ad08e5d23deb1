# ------------------------------------------------------------------------------
# handoff.tcl : abstract, netlist and timing views of gcv
# ------------------------------------------------------------------------------

set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$::env(HANDOFF_CORNER) eq "none"} {
    write_abstract_lef -bloat_occupied_layers $out/gcv.lef
    write_verilog $out/gcv.v
    exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output. The port drivers are left out, since the integrator's
# own drivers come on top of every arc. HANDOFF_VIEW names the view: gcv for
# the constraints of grade 80, gcv_100 for those of grade 100.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
set text {}
set file [open $::env(HANDOFF_SDC)]
foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        append text $line \n
    }
}
close $file
set view $::env(HANDOFF_VIEW)
set sdc $out/${view}_timing.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${view}_$::env(HANDOFF_CORNER) -cell_name gcv $out/${view}_$::env(HANDOFF_CORNER).lib
