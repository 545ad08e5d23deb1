# ------------------------------------------------------------------------------
# clock_tree.tcl : clk trunk, clustered clock trees and gate copies
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/padding.tcl

set ::block  [ord::get_db_block]
set ::db     [ord::get_db]
set ::micron [$::block getDbUnitsPerMicron]
set ::tree_cells {}

proc um {value} { return [expr {$value / double($::micron)}] }
proc dbu {value} { return [expr {round($value * $::micron)}] }

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Macros with their halo, where no tree cell may go.
set ::keepouts {}
set halo [dbu [expr {$::env(MACRO_HALO_UM) + 2.0}]]
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A point inside a keep-out moves to the nearest edge of it, so that
# legalisation never has to carry a tree cell across a macro.
proc legal_point {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# A net takes the name of the cell that drives it with a suffix, because a
# netlist may not give a net and an instance one name.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    return $net
}

# A clock cell centred on a point; legalisation moves it into a row later.
proc new_cell {master_name name x y} {
    lassign [legal_point $x $y] x y
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $name
    return $inst
}

# ------------------------------------------------------------------------------
# Clustering
# ------------------------------------------------------------------------------

# A point is {x y iterm}. Groups are cut in two at the median of their wider
# side, in proportion to the clusters that each half must hold, until each
# cluster holds at most size points and spans at most span um (width plus
# height).
proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height]
}

# With slack above 0, the cut may move by that share of the points either
# way, to where the two halves span least, so that a group does not reach
# round a macro.
proc best_cut {sorted low high} {
    set count [llength $sorted]
    set prefix {}
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach point $sorted {
        lassign $point x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
        lappend prefix [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set suffix {}
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach point [lreverse $sorted] {
        lassign $point x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
        lappend suffix [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set suffix [lreverse $suffix]
    set best_cut $low
    set best_score inf
    for {set cut $low} {$cut <= $high} {incr cut} {
        set score [expr {[lindex $prefix [expr {$cut - 1}]] + [lindex $suffix $cut]}]
        if {$score < $best_score} {
            set best_score $score
            set best_cut $cut
        }
    }
    return [list $best_cut $best_score]
}

proc bisect {points count {slack 0.0}} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set low_count [expr {$count / 2}]
    set size [llength $points]
    set even [expr {round($size * double($low_count) / $count)}]
    set reach [expr {int($slack * $size)}]
    set low  [expr {max(1, $even - $reach)}]
    set high [expr {min($size - 1, $even + $reach)}]
    lassign [span_of $points] width height
    set best {}
    foreach axis {0 1} {
        if {$reach == 0 && $axis != ($width >= $height ? 0 : 1)} continue
        set sorted [lsort -integer -index $axis $points]
        lassign [best_cut $sorted $low $high] cut score
        if {![llength $best] || $score < [lindex $best 0]} {
            set best [list $score $cut $sorted]
        }
    }
    lassign $best score cut sorted
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_count $slack] \
                   [bisect [lrange $sorted $cut end] [expr {$count - $low_count}] $slack]]
}

proc cluster {points size span} {
    set clusters {}
    set count [expr {([llength $points] + $size - 1) / $size}]
    foreach group [bisect $points $count] {
        lassign [span_of $group] width height
        if {[llength $group] > 1 && [um [expr {$width + $height}]] > $span} {
            lappend clusters {*}[cluster $group [expr {([llength $group] + 1) / 2}] $span]
        } else {
            lappend clusters $group
        }
    }
    return $clusters
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

# Buffers drive X and inverters Y.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc move_to {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Tree levels
# ------------------------------------------------------------------------------

# The smallest leaf cell whose load limit holds the cluster's estimated load:
# its clock pins and a wire as long as its half perimeter. A list entry is
# cell:pF, and a bare cell name takes any load.
proc leaf_cell {cells group} {
    lassign [span_of $group] width height
    set load [expr {[llength $group] * $::env(CLOCK_SINK_PF) + [um [expr {$width + $height}]] * $::env(CLOCK_WIRE_PF_PER_UM)}]
    foreach entry $cells {
        lassign [split $entry :] cell limit
        if {$limit eq "" || $load <= $limit} {
            return $cell
        }
    }
    return $cell
}

# One level: each cluster of input pins gets a buffer at its centroid, and the
# buffers' inputs are the points of the next level.
proc buffer_level {prefix points size span cells} {
    set next {}
    set index 0
    foreach group [cluster $points $size $span] {
        lassign [centroid $group] x y
        set name ${prefix}_$index
        set buffer [new_cell [leaf_cell $cells $group] $name $x $y]
        set net [new_net $name]
        [output_of $buffer] connect $net
        foreach point $group {
            move_to [lindex $point 2] $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $next
}

# Sinks of a net: register and macro clock pins, and the clock pins of gates.
proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    return $points
}

proc is_gate {inst} {
    return [string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]
}

# A gate with more registers than a leaf cluster holds is copied once for each
# cluster of them and placed at its centre, so that every gate drives its
# registers directly and gated registers sit as deep in the tree as the rest.
proc split_gate {gate size span} {
    # Every gate is the strongest size, since each drives its registers as a
    # leaf buffer does.
    set strongest [$::db findMaster $::env(CLOCK_GATE_LEAF_CELL)]
    if {[$gate getMaster] ne $strongest} {
        $gate swapMaster $strongest
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set points [sink_points $gated_net]
    set groups [cluster $points $size $span]
    set copies {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        if {$index == 0} {
            set copy $gate
            set master [$gate getMaster]
            $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        } else {
            set name clock_gate_copy_${index}_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
            set copy [new_cell [[$gate getMaster] getName] $name $x $y]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_net $name]
            [$copy findITerm GCLK] connect $net
            foreach point $group {
                move_to [lindex $point 2] $net
            }
        }
        lappend copies $copy
        incr index
    }
    return $copies
}

# The leaves of one clock: ungated registers in clusters under a buffer, each
# macro clock pin under a buffer of its own, and every gate split as above.
proc leaf_level {prefix net} {
    set size $::env(CLOCK_LEAF_SINKS)
    set span $::env(CLOCK_LEAF_SPAN_UM)
    set registers {}
    set macros {}
    set gates {}
    foreach point [sink_points $net] {
        set inst [[lindex $point 2] getInst]
        if {[is_gate $inst]} {
            lappend gates $inst
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $point
        } else {
            lappend registers $point
        }
    }
    set next [buffer_level ${prefix}_leaf $registers $size $span $::env(CLOCK_LEAF_CELLS)]
    set index 0
    foreach point $macros {
        lappend next {*}[buffer_level ${prefix}_macro_$index [list $point] 1 1 $::env(CLOCK_LEAF_CELLS)]
        incr index
    }
    set copies 0
    foreach gate $gates {
        set split [split_gate $gate $::env(CLOCK_GATE_SINKS) $span]
        incr copies [expr {[llength $split] - 1}]
        foreach copy $split {
            lassign [center $copy] x y
            lappend next [list $x $y [$copy findITerm CLK]]
        }
    }
    puts [format "Clock tree: %s leaves: %d register clusters, %d macro pins, %d gates with %d copies" \
        $prefix [expr {[llength $next] - [llength $macros] - [llength $gates] - $copies}] \
        [llength $macros] [llength $gates] $copies]
    return $next
}

# hclk: levels of buffers over the leaves, each with its own fanout and span,
# until the root net drives at most a level's fanout. Buffers, not inverters,
# so that any count of levels keeps the polarity.
proc build_tree {prefix net} {
    set points [leaf_level $prefix $net]
    set level 1
    set limits $::env(CLOCK_BRANCH_LEVELS)
    while {1} {
        lassign [split [lindex $limits [expr {min($level, [llength $limits]) - 1}]] :] fanout span
        if {[llength $points] <= $fanout} break
        set points [buffer_level ${prefix}_level$level $points $fanout $span $::env(CLOCK_BUFFER_CELL)]
        puts [format "Clock tree: %s level %d: %d buffers, at most %d loads within %d um" \
            $prefix $level [llength $points] $fanout $span]
        incr level
    }
    foreach point $points {
        move_to [lindex $point 2] $net
    }
    return $points
}

# Branch levels from the root down: each level cuts every group of leaf
# inputs into as many parts as its fanout, by medians, and puts a buffer for
# each part between the point of the part nearest the parent and its centre,
# at the load nearest that spot. A path from the root then heads about
# straight for its leaf, and every leaf lies under the same number of buffers.
proc branch_spot {group parent_x parent_y} {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set near_x [expr {min(max($parent_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set near_y [expr {min(max($parent_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    lassign [centroid $group] center_x center_y
    set pull $::env(CLOCK_BRANCH_PULL)
    set x [expr {$near_x + $pull * ($center_x - $near_x)}]
    set y [expr {$near_y + $pull * ($center_y - $near_y)}]
    set best [lindex $group 0]
    set best_distance inf
    foreach point $group {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [lrange $best 0 1]
}

proc branch_down {driver prefix net x y points fanouts {level 1}} {
    if {![llength $fanouts]} {
        foreach point $points {
            move_to [lindex $point 2] $net
        }
        return
    }
    set cell [lindex $::env(CLOCK_BRANCH_CELLS) [expr {$level - 1}]]
    set index 0
    foreach group [bisect $points [lindex $fanouts 0] $::env(CLOCK_BRANCH_SLACK)] {
        if {![llength $group]} continue
        lassign [branch_spot $group $x $y] child_x child_y
        set name ${prefix}_$index
        set buffer [new_cell $cell $name $child_x $child_y]
        [$buffer findITerm A] connect $net
        set output [new_net $name]
        [output_of $buffer] connect $output
        dict lappend ::branches $level [list $buffer A [lmap point $group {[lindex $point 2] getInst}]]
        branch_down $buffer ${prefix}_$index $output $child_x $child_y $group [lrange $fanouts 1 end] [expr {$level + 1}]
        incr index
    }
}

# ------------------------------------------------------------------------------
# clk tree
# ------------------------------------------------------------------------------

# The root sits at the pin and the first branches carry the clock north, so
# no trunk without fanout lies in any path.
set clk_port [$::block findBTerm clk]
set clk_net  [$clk_port getNet]
set root_net [new_net clk_root]
foreach iterm [$clk_net getITerms] {
    move_to $iterm $root_net
}
set leaves [leaf_level clk $root_net]

set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [$pin_box xCenter]
set root_y [expr {[$pin_box yMax] + [dbu 5]}]
set root [new_cell $::env(CLOCK_BRANCH_CELL) clk_root $root_x $root_y]
[$root findITerm A] connect $clk_net
[output_of $root] connect $root_net

# The root and the branches invert, so the sinks keep the clock's polarity
# only with an even count of them.
set fanouts $::env(CLOCK_BRANCH_FANOUTS)
if {[llength $fanouts] % 2 == 0} {
    error "clk tree: the root and [llength $fanouts] branch levels of inverters would invert the clock"
}
if {[llength $::env(CLOCK_BRANCH_CELLS)] != [llength $fanouts]} {
    error "clk tree: [llength $fanouts] branch levels but [llength $::env(CLOCK_BRANCH_CELLS)] branch cells"
}
set ::branches [dict create]
branch_down $root clk_branch $root_net $root_x $root_y $leaves $fanouts
puts [format "Clock tree: clk branches %s over %d leaves, %d leaves at most under each last branch" \
    [join $fanouts x] [llength $leaves] \
    [expr {int(ceil([llength $leaves] / double([tcl::mathop::* {*}$fanouts])))}]]

# ------------------------------------------------------------------------------
# clk branch sizes
# ------------------------------------------------------------------------------

# Each level starts at its own inverter, and a branch whose output slew at the
# slow corner exceeds CLOCK_BRANCH_SLEW_NS takes the next size up, so that a
# branch with a long wire or a wide spread of leaves is not the one that sets
# the tree's latest sink.
set_propagated_clock [get_clocks clk]
set sizes $::env(CLOCK_BRANCH_SIZES)
for {set round 0} {$round < [llength $sizes]} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set resized 0
    dict for {level nodes} $::branches {
        foreach node $nodes {
            set inst [lindex $node 0]
            set master [[$inst getMaster] getName]
            set size [lsearch -exact $sizes $master]
            if {$size < 0 || $size == [llength $sizes] - 1} continue
            set output [get_pins [$inst getName]/Y]
            set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
            if {$slew > $::env(CLOCK_BRANCH_SLEW_NS)} {
                $inst swapMaster [$::db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr resized
            }
        }
    }
    puts "Clock tree: clk branch sizing round $round: $resized branches a size up"
    if {!$resized} break
}
set counts [dict create]
dict for {level nodes} $::branches {
    foreach node $nodes {
        dict incr counts "level $level [[[lindex $node 0] getMaster] getName]"
    }
}
dict for {key count} $counts {
    puts "Clock tree: clk branch $key: $count"
}

# ------------------------------------------------------------------------------
# clk balance
# ------------------------------------------------------------------------------

# Branches nearer the pin come out early. From the first branch level down,
# each branch whose latest sink is more than CLOCK_PAD_TOLERANCE_NS ahead of
# the latest sink of the tree gets delay cells at its input, in rounds, so
# that a delay common to a whole subtree is paid once at its top. The leaves
# follow with their own tolerance, and then a delay chain ahead of the root
# puts the latest sink at CLOCK_LATE_TARGET_NS. Arrivals are the late ones of
# the slow corner, with the constraints' derate.
# Delay cells as cell:ns, with the delay that each gives at the slow corner
# into the load of its level, a little above the tables.
proc delay_table {entries} {
    set table {}
    foreach entry $entries {
        lassign [split $entry :] cell delay
        lappend table [list $cell $delay]
    }
    return [lsort -real -decreasing -index 1 $table]
}
set ::branch_delays [delay_table $::env(CLOCK_BRANCH_DELAY_CELLS)]
set ::leaf_delays   [delay_table $::env(CLOCK_LEAF_DELAY_CELLS)]
set ::root_delays   [delay_table $::env(CLOCK_ROOT_DELAY_CELLS)]

proc sink_arrivals {} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [dict create]
    set pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
    foreach pin [concat $pins [get_pins -of_objects [get_cells * -filter "is_memory"] -filter "is_clock"]] {
        set name [[sta::sta_to_db_inst [get_property $pin instance]] getName]/[get_property $pin lib_pin_name]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        if {![dict exists $arrivals $name] || [dict get $arrivals $name] < $arrival} {
            dict set arrivals $name $arrival
        }
    }
    return $arrivals
}

proc branch_latest {arrivals leaves} {
    set latest -inf
    foreach leaf $leaves {
        foreach iterm [[[output_of $leaf] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $arrivals $name]} {
                set latest [expr {max($latest, [dict get $arrivals $name])}]
            }
        }
    }
    return $latest
}

# A delay cell between a cell's input and the net that drove it.
proc insert_delay {inst pin cell name} {
    set input [$inst findITerm $pin]
    set net [$input getNet]
    lassign [center $inst] x y
    set delay [new_cell $cell $name $x $y]
    [$delay findITerm A] connect $net
    set output [new_net $name]
    [output_of $delay] connect $output
    move_to $input $output
}

proc pick_delay {table gap} {
    foreach entry $table {
        if {[lindex $entry 1] <= $gap} {
            return [lindex $entry 0]
        }
    }
    return ""
}

# Padding goes first at the inputs of the last branches and then at those of
# the leaf cells, each node {cell pin leaves} being held against the latest
# sink before that pass. The delays in the list are set above what the cells
# give here, so that rounds approach the aim from below.
proc pad_level {nodes table tolerance label} {
    set arrivals [sink_arrivals]
    set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
        set added 0
        set index 0
        foreach node $nodes {
            lassign $node inst pin leaves
            set latest [branch_latest $arrivals $leaves]
            if {$latest == -Inf} {
                error "clock node [$inst getName] has no timed sink"
            }
            set gap [expr {$aim - $latest}]
            set cell [expr {$gap > $tolerance ? [pick_delay $table $gap] : ""}]
            if {$cell ne ""} {
                insert_delay $inst $pin $cell clk_pad_${label}_${round}_$index
                incr added
            }
            incr index
        }
        incr padded $added
        set arrivals [sink_arrivals]
        set values [dict values $arrivals]
        puts [format "Clock tree: clk %s padding round %d: %d delay cells, sinks %.3f to %.3f ns" \
            $label $round $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        if {!$added} break
    }
    return $padded
}

set padded 0
dict for {level nodes} $::branches {
    incr padded [pad_level $nodes $::branch_delays $::env(CLOCK_PAD_TOLERANCE_NS) branch$level]
}
set leaf_nodes {}
foreach point $leaves {
    set leaf [[lindex $point 2] getInst]
    lappend leaf_nodes [list $leaf [[[lindex $point 2] getMTerm] getName] [list $leaf]]
}
incr padded [pad_level $leaf_nodes $::leaf_delays $::env(CLOCK_LEAF_TOLERANCE_NS) leaf]

# The root's delay cells are tried from the longest down, and one that puts
# the latest sink past the target is taken out again, since the delay that a
# cell adds ahead of the root differs from its table figure by up to 0.1 ns.
proc remove_delay {inst pin} {
    set input [$inst findITerm $pin]
    set delay [[$input getNet] getName]
    set cell [$::block findInst [string range $delay 0 end-[string length _clock]]]
    set net [[$cell findITerm A] getNet]
    move_to $input $net
    odb::dbNet_destroy [$::block findNet $delay]
    set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells [$cell getName]]
    odb::dbInst_destroy $cell
}

set latest [tcl::mathfunc::max {*}[dict values [sink_arrivals]]]
set index 0
foreach entry $::root_delays {
    set cell [lindex $entry 0]
    while {$latest + [lindex $entry 1] <= $::env(CLOCK_LATE_TARGET_NS) + $::env(CLOCK_ROOT_TRIAL_NS)} {
        insert_delay $root A $cell clk_root_delay_$index
        set trial [tcl::mathfunc::max {*}[dict values [sink_arrivals]]]
        if {$trial > $::env(CLOCK_LATE_TARGET_NS)} {
            remove_delay $root A
            break
        }
        set latest $trial
        incr index
    }
}
set arrivals [dict values [sink_arrivals]]
puts [format "Clock tree: clk %d padding cells, %d root delay cells, sinks %.3f to %.3f ns" \
    $padded $index [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ------------------------------------------------------------------------------
# hclk tree
# ------------------------------------------------------------------------------

set hclk_net [[$::block findBTerm hclk] getNet]
set hclk_tap [new_net hclk_tap]
foreach iterm [$hclk_net getITerms] {
    move_to $iterm $hclk_tap
}
set hclk_top [build_tree hclk $hclk_tap]
lassign [centroid $hclk_top] x y
set buffer [new_cell $::env(CLOCK_BUFFER_CELL) hclk_root $x $y]
[$buffer findITerm A] connect $hclk_net
[output_of $buffer] connect $hclk_tap

# ------------------------------------------------------------------------------
# Hand-over to the tree step
# ------------------------------------------------------------------------------

global_connect

# Repair would resize the tree and the tree step would rebuild it, so the
# cells are kept and the step only propagates the clocks.
set_dont_touch [get_cells $::tree_cells]
puts "Clock tree: [llength $::tree_cells] cells placed"
set ::env(CTS_ARGS) [list -keep_tree]
