# ------------------------------------------------------------------------------
# clock_trunk.tcl : placed clk trunk and tree settings
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/padding.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set port   [$block findBTerm clk]
set port_net [$port getNet]
set pin_box  [[lindex [$port getBPins] 0] getBBox]

# trunk path from the pin, in um
set path [list [expr {[$pin_box xCenter] / double($micron)}] [expr {[$pin_box yMax] / double($micron)}]]
lappend path {*}$::env(CLOCK_TRUNK_PATH)

set legs {}
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set leg [expr {hypot($x1 - $x0, $y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
}

# A point at a distance along the path, in database units.
proc trunk_point {legs distance micron} {
    foreach leg $legs {
        lassign $leg x0 y0 x1 y1 size
        if {$distance <= $size || $leg eq [lindex $legs end]} {
            set share [expr {$size > 0 ? min(1.0, $distance / $size) : 0.0}]
            return [list [expr {round(($x0 + $share * ($x1 - $x0)) * $micron)}] \
                         [expr {round(($y0 + $share * ($y1 - $y0)) * $micron)}]]
        }
        set distance [expr {$distance - $size}]
    }
}

# Loads move to the tap net, which the last trunk buffer drives.
set tap_net [odb::dbNet_create $block clk_trunk_tap]
$tap_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tap_net
}

# buffer chain
set master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set stages $::env(CLOCK_TRUNK_STAGES)
set input_net $port_net
set trunk_cells {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clk_trunk_$stage]
    lassign [trunk_point $legs [expr {($stage + 1) * $length / $stages}] $micron] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    if {$stage == $stages - 1} {
        set output_net $tap_net
    } else {
        set output_net [odb::dbNet_create $block clk_trunk_$stage]
        $output_net setSigType CLOCK
    }
    [$buffer findITerm X] connect $output_net
    set input_net $output_net
    lappend trunk_cells clk_trunk_$stage
}
global_connect

# Repair and the tree builder would resize or remove the trunk otherwise.
set_dont_touch [get_cells $trunk_cells]
puts [format "Clock trunk: %d x %s over %.0f um, tap at %.0f %.0f um" $stages [$master getName] $length \
    [lindex $path end-1] [lindex $path end]]

# The tree is built from the clk and hclk ports. Listing nets with -clk_nets
# instead leaves the gated branches unbalanced against the rest.
set options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CLOCK_TREE_CELLS) {*}$options]
