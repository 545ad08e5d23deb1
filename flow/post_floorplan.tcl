# ------------------------------------------------------------------------------
# post_floorplan.tcl : scan flops and the nets kept for B0
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# The B0 changes attach spare gates to these nets. Repair may neither buffer
# nor rebuild them, or a metal change would have nothing to attach to.
foreach name $::env(B0_KEPT_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name, which B0 needs, is missing"
    }
    $net setDoNotTouch 1
    puts "Kept for B0: $name, [llength [$net getITerms]] pins"
}
