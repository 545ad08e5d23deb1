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

# One group holds two resettable scan flops on the core clock and five gates,
# all tied off by a tie cell of their own. The flops' resets sit on the tie's
# high output, which a metal change can move to the core reset.
set ::group_count 0
set ::group_places {}
proc add_group {x y} {
    set name spare_[incr ::group_count]
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    set low  [odb::dbNet_create $::block ${name}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]

    foreach index {0 1} {
        set flop [odb::dbInst_create $::block $::flop_master ${name}_flop$index]
        [$flop findITerm CLK] connect $::clock_net
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm D] connect $low
        [$flop findITerm SCE] connect [$::block findNet scan_en]
        lappend cells $flop
    }
    foreach master $::gate_masters {
        set kind [string map {sky130_fd_sc_hd__ ""} [$master getName]]
        set gate [odb::dbInst_create $::block $master ${name}_$kind]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $gate setDoNotTouch 1
        lappend cells $gate
    }
    $tie setDoNotTouch 1

    set offset 0
    foreach cell $cells {
        $cell setLocation [expr {round($x * $::dbu) + $offset}] [expr {round($y * $::dbu)}]
        $cell setPlacementStatus PLACED
        incr offset [[$cell getMaster] getWidth]
    }
    lappend ::group_places [list [expr {$x + $offset / 2.0 / $::dbu}] $y]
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

# Any free point of the core still more than half a pitch from the centre of
# every group along either axis, such as in the column channel between the window banks,
# gets a group of its own, on a 25 um raster.
set added 0
for {set x [expr {$lx + 12.5}]} {$x < $ux} {set x [expr {$x + 25.0}]} {
    for {set y [expr {$ly + 12.5}]} {$y < $uy} {set y [expr {$y + 25.0}]} {
        if {[is_blocked [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]} continue
        set reached 0
        foreach place $::group_places {
            if {abs([lindex $place 0] - $x) <= $pitch / 2.0 - 2.0 && abs([lindex $place 1] - $y) <= $pitch / 2.0 - 2.0} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            add_group $x $y
            incr added
        }
    }
}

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
