# ------------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PICTURE_VIEWS)/*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the supply grid and the wires.
set hidden {}
foreach control {"Nets/*" "Instances/Physical/*" "Shape Types/Routing/*" "Shape Types/Special Routing/*"} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 2.0 {*}$hidden $::env(PICTURE_PNG)
