# ------------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------------------

set ::block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu   [$::block getDbUnitsPerMicron]
set core  [$::block getCoreArea]

set ::flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
set ::tie_master  [$db findMaster sky130_fd_sc_hd__conb_1]
set ::gate_masters {}
foreach name {nand2_1 nor2_1 inv_1 mux2_1 a21oi_1} {
    lappend ::gate_masters [$db findMaster sky130_fd_sc_hd__$name]
}
set ::clock_net [$::block findNet clk]

# Macros with their halo, where no group may go.
set halo [expr {round($::env(MACRO_HALO_UM) * $::dbu)}]
set ::blocked {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Groups are placed at legal sites and fixed before legalisation, so that the
# layout keeps them where their reach was judged. The free intervals of each
# row start as the row less its taps and shrink as groups are placed.
set row_step [[[lindex [$::block getRows] 0] getSite] getHeight]
set ::site   [[[lindex [$::block getRows] 0] getSite] getWidth]
set ::row_height $row_step
set ::gaps [dict create]
set ::row_orient [dict create]
foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::gaps [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_orient [$box yMin] [$row getOrient]
}
set taken [dict create]
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc take {y lx ux} {
    set kept {}
    foreach gap [dict get $::gaps $y] {
        lassign $gap gl gu
        if {$ux <= $gl || $lx >= $gu} {
            lappend kept $gap
            continue
        }
        if {$lx > $gl} { lappend kept [list $gl $lx] }
        if {$ux < $gu} { lappend kept [list $ux $gu] }
    }
    dict set ::gaps $y $kept
}
dict for {y spans} $taken {
    if {![dict exists $::gaps $y]} continue
    foreach span $spans { take $y {*}$span }
}

# The legal start of a chunk of the given width in row y whose centre lies
# nearest to x, within reach of it, or nothing.
proc nearest_start {y width x reach} {
    if {![dict exists $::gaps $y]} { return {} }
    set x [expr {round($x)}]
    set best {}
    set best_miss $reach
    foreach gap [dict get $::gaps $y] {
        lassign $gap gl gu
        if {$gu - $gl < $width} continue
        set start [expr {min(max($x - $width / 2, $gl), $gu - $width)}]
        set start [expr {$gl + (($start - $gl) / $::site) * $::site}]
        set miss [expr {abs($start + $width / 2 - $x)}]
        if {$miss < $best_miss} {
            set best $start
            set best_miss $miss
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# One group holds two resettable scan flops on the core clock and five gates,
# all tied off by a tie cell of their own. The flops' resets sit on the tie's
# high output, which a metal change can move to the core reset.
set ::group_count 0
set ::group_places {}
proc new_group {} {
    set name spare_[incr ::group_count]
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    set low  [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set cells [dict create tie $tie]

    foreach index {0 1} {
        set flop [odb::dbInst_create $::block $::flop_master ${name}_flop$index]
        [$flop findITerm CLK] connect $::clock_net
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm D] connect $low
        [$flop findITerm SCE] connect [$::block findNet scan_en]
        dict set cells flop$index $flop
    }
    foreach master $::gate_masters {
        set kind [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        set gate [odb::dbInst_create $::block $master ${name}_$kind]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $gate setDoNotTouch 1
        dict set cells $kind $gate
    }
    return $cells
}

# Three chunks on two rows: a flop with the NAND and inverter, a flop with the
# NOR, and the tie, with a free site on either side of it, beside the MUX and
# AOI. The third chunk goes where it brings the group's centre nearest to the
# place asked for.
proc chunk_width {items} {
    set width 0
    foreach item $items {
        incr width [expr {$item eq "pad" ? $::site : [[$item getMaster] getWidth]}]
    }
    return $width
}
proc put_chunk {y start items} {
    set x $start
    set centres {}
    foreach item $items {
        if {$item eq "pad"} {
            incr x $::site
            continue
        }
        $item setOrient [dict get $::row_orient $y]
        $item setLocation $x $y
        $item setPlacementStatus FIRM
        set width [[$item getMaster] getWidth]
        lappend centres [expr {$x + $width / 2.0}]
        incr x $width
    }
    take $y $start $x
    return $centres
}

proc add_group {x_um y_um} {
    set x [expr {round($x_um * $::dbu)}]
    set y [expr {round($y_um * $::dbu)}]
    set reach [expr {round(60.0 * $::dbu)}]
    set rows {}
    foreach row_y [dict keys $::gaps] {
        lappend rows [list $row_y [expr {abs($row_y + $::row_height - $y)}]]
    }
    set cells [new_group]
    set first  [list [dict get $cells flop0] [dict get $cells nand2_1] [dict get $cells inv_1]]
    set second [list [dict get $cells flop1] [dict get $cells nor2_1]]
    set third  [list pad [dict get $cells tie] pad [dict get $cells mux2_1] [dict get $cells a21oi_1]]
    foreach candidate [lsort -integer -index 1 $rows] {
        set lower [lindex $candidate 0]
        set upper [expr {$lower + $::row_height}]
        if {[lindex $candidate 1] > $reach} break
        set first_start  [nearest_start $lower [chunk_width $first] $x $reach]
        set second_start [nearest_start $upper [chunk_width $second] $x $reach]
        if {$first_start eq "" || $second_start eq ""} continue
        set centres [put_chunk $lower $first_start $first]
        lappend centres {*}[put_chunk $upper $second_start $second]
        set sum 0.0
        foreach centre $centres { set sum [expr {$sum + $centre}] }
        set wanted [expr {(8.0 * $x - $sum) / 3.0}]
        set width [chunk_width $third]
        set best {}
        foreach row_y [list $lower $upper] {
            set start [nearest_start $row_y $width $wanted [expr {2 * $reach}]]
            if {$start eq ""} continue
            set miss [expr {abs($start + $width / 2.0 - $wanted)}]
            if {$best eq "" || $miss < [lindex $best 2]} { set best [list $row_y $start $miss] }
        }
        if {$best eq ""} { error "spare cells: no room for the third chunk of a group near ($x_um, $y_um)" }
        put_chunk [lindex $best 0] [lindex $best 1] $third
        set sum_x 0.0
        set sum_y 0.0
        dict for {kind cell} $cells {
            set box [$cell getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
        }
        set place [list [expr {$sum_x / 8.0 / $::dbu}] [expr {$sum_y / 8.0 / $::dbu}]]
        lappend ::group_places $place
        return $place
    }
    error "spare cells: no free rows near ($x_um, $y_um)"
}
# ------------------------------------------------------------------------------
# Grid over the standard-cell area
# ------------------------------------------------------------------------------

set pitch 150.0
set lx [expr {[$core xMin] / double($::dbu)}]
set ly [expr {[$core yMin] / double($::dbu)}]
set ux [expr {[$core xMax] / double($::dbu)}]
set uy [expr {[$core yMax] / double($::dbu)}]
set columns [expr {int(ceil(($ux - $lx) / $pitch))}]
set rows    [expr {int(ceil(($uy - $ly) / $pitch))}]
set step_x  [expr {($ux - $lx) / $columns}]
set step_y  [expr {($uy - $ly) / $rows}]

# A grid point on a macro or its halo moves to the nearest free point of its
# own grid cell, on a 5 um raster, so that the channels and bands beside the
# macros keep a group. A cell that is covered whole gets none.
proc free_point {x y half_x half_y} {
    set best {}
    set best_distance inf
    for {set dx [expr {-$half_x}]} {$dx <= $half_x} {set dx [expr {$dx + 5.0}]} {
        for {set dy [expr {-$half_y}]} {$dy <= $half_y} {set dy [expr {$dy + 5.0}]} {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance < $best_distance && ![is_blocked [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]]} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

set moved 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$lx + ($column + 0.5) * $step_x}]
        set y [expr {$ly + ($row + 0.5) * $step_y}]
        if {![is_blocked [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]} {
            add_group $x $y
            continue
        }
        set point [free_point $x $y [expr {$step_x / 2.0}] [expr {$step_y / 2.0}]]
        if {[llength $point]} {
            add_group {*}$point
            incr moved
        }
    }
}

set grid_groups $::group_count

# ------------------------------------------------------------------------------
# Extra groups at the crowded places
# ------------------------------------------------------------------------------

foreach pattern $::env(SPARE_EXTRA_CELLS) {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
            incr found
        }
    }
    if {!$found} {
        puts "Warning: spare cells: no placed cell matches $pattern"
        continue
    }
    set x [expr {$sum_x / double($found) / $::dbu}]
    set y [expr {$sum_y / double($found) / $::dbu}]
    add_group [expr {$x - 10.0}] $y
    add_group [expr {$x + 10.0}] [expr {$y + 5.44}]
    puts [format "Spare cells: two extra groups at (%.0f, %.0f) for %d cells of %s" $x $y $found $pattern]
}

# ------------------------------------------------------------------------------
# Gaps
# ------------------------------------------------------------------------------

# The raster of the layout check: every point of the core outside the macro
# halos on a 5 um raster must lie within half a pitch of a group's centre
# along each axis. A point out of reach gets a group ahead of it, towards the
# points not yet visited, or at the point itself if that one does not reach
# it. Groups are binned by the reach.
set reach [expr {$pitch / 2.0}]
set ::bins [dict create]
proc bin_group {place} {
    lassign $place x y
    dict lappend ::bins [expr {int(floor($x / $::reach))}],[expr {int(floor($y / $::reach))}] $place
}
proc reached {x y} {
    set column [expr {int(floor($x / $::reach))}]
    set row    [expr {int(floor($y / $::reach))}]
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {![dict exists $::bins $key]} continue
            foreach place [dict get $::bins $key] {
                if {abs([lindex $place 0] - $x) <= $::reach && abs([lindex $place 1] - $y) <= $::reach} { return 1 }
            }
        }
    }
    return 0
}
set ::reach $reach
foreach place $::group_places { bin_group $place }
set keepouts {}
foreach box $::blocked {
    lappend keepouts [lmap value $box {expr {$value / double($::dbu)}}]
}
set added 0
for {set x [expr {$lx + 2.5}]} {$x < $ux} {set x [expr {$x + 5.0}]} {
    for {set y [expr {$ly + 2.5}]} {$y < $uy} {set y [expr {$y + 5.0}]} {
        set inside 0
        foreach box $keepouts {
            lassign $box kx ky kux kuy
            if {$x > $kx && $x < $kux && $y > $ky && $y < $kuy} { set inside 1; break }
        }
        if {$inside || [reached $x $y]} continue
        set ahead_x [expr {min($x + $reach - 15.0, $ux - 20.0)}]
        set ahead_y [expr {min($y + $reach - 15.0, $uy - 5.0)}]
        bin_group [add_group $ahead_x $ahead_y]
        incr added
        if {![reached $x $y]} {
            bin_group [add_group $x $y]
            incr added
        }
    }
}

# ------------------------------------------------------------------------------
# Share of the cell area
# ------------------------------------------------------------------------------

set spare_area 0
set cell_area 0
foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "Spare cells: %d groups (%d on a %.0f x %.0f um grid, %d of them moved off a macro, %d in gaps), %.0f um2, %.2f%% of cell area" \
    $::group_count $grid_groups $step_x $step_y $moved $added $spare_area $share]
if {$share < 2.0} {
    error "spare cells are [format %.2f $share]% of cell area, below 2%"
}
