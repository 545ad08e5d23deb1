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

# Cells and macros, with the supply grid and the signal wires only when asked
# for.
set hidden {}
set controls {"Instances/Physical/*"}
if {![info exists ::env(PICTURE_GRID)]} {
    lappend controls "Shape Types/Special Routing/*"
}
if {![info exists ::env(PICTURE_WIRES)]} {
    lappend controls "Nets/*" "Shape Types/Routing/*"
}
foreach control $controls {
    lappend hidden -display_option [list $control false]
}

# Only the macros and the cells whose names match a pattern, when asked for.
# The cells are removed from this session's copy of the layout only.
if {[info exists ::env(PICTURE_ONLY)]} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string match $::env(PICTURE_ONLY) [$inst getName]]} {
            incr kept
        } else {
            odb::dbInst_destroy $inst
        }
    }
    puts "Picture: $kept cells shown"
}

# The standard cells as a map of placement density over a grid of the given
# pitch in um, since single cells are too small to be drawn at the scale of
# the whole block.
if {[info exists ::env(PICTURE_DENSITY_UM)]} {
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX $::env(PICTURE_DENSITY_UM)
    gui::set_heatmap Placement GridY $::env(PICTURE_DENSITY_UM)
    lappend hidden -display_option [list "Heat Maps/Placement Density" true]
}

# A part of the layout, given in um.
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}] \
    {*}$area {*}$hidden $::env(PICTURE_PNG)
