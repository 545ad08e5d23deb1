# ------------------------------------------------------------------------------
# check_layout.tcl : routed utilization, outline and spare cell groups
# ------------------------------------------------------------------------------

set utilization_max   46.0
set aspect_target     [expr {4.0 / 3.0}]
set aspect_tolerance  0.02
set spare_spacing_max 150.0
set spare_reach_max   75.0
set spare_share_min   2.0
set raster_um         5.0
set spare_gates       {nand2 nor2 inv mux2 a21oi}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Layout and settings
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
              {*}[lsort [glob -nocomplain $::env(LAYOUT_VIEWS)/*.lef]]]
set missing {}
foreach file [list {*}$lefs $::env(LAYOUT_DEF) $::env(LAYOUT_SETTINGS)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $lefs] < 3} { lappend missing "$::env(LAYOUT_VIEWS)/*.lef" }
if {[llength $missing]} {
    puts "FAIL missing inputs: [join $missing {, }]"
    puts "LAYOUT CHECK FAILED: inputs missing"
    exit 1
}

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_EDIT)]} {
    source $::env(LAYOUT_EDIT)
}

# After a metal change, the spare flops that it used have left their tie, and
# a usage file with lines "CHANGE INSTANCE MASTER NET" names them.
set used [dict create]
if {[info exists ::env(LAYOUT_USED_SPARES)]} {
    set file [open $::env(LAYOUT_USED_SPARES)]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 4} { dict set used [lindex $line 1] [lindex $line 0] }
    }
    close $file
    puts "Spare cells used by the metal change: [dict size $used]"
}

set settings [dict create]
set file [open $::env(LAYOUT_SETTINGS)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core is the extent of the rows, which is what a routed DEF gives.
if {![llength [$block getRows]]} {
    puts "FAIL the layout has no rows"
    puts "LAYOUT CHECK FAILED: no rows"
    exit 1
}
lassign {inf inf -inf -inf} core_lx core_ly core_ux core_uy
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_lx [expr {min($core_lx, [$box xMin])}]
    set core_ly [expr {min($core_ly, [$box yMin])}]
    set core_ux [expr {max($core_ux, [$box xMax])}]
    set core_uy [expr {max($core_uy, [$box yMax])}]
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        lappend macros $inst
    } elseif {![string match *__fill_* $name] && ![string match *__decap_* $name]} {
        set cell_area [expr {$cell_area + [area $master]}]
        if {[string match *__tapvpwrvgnd_* $name]} { set tap_area [expr {$tap_area + [area $master]}] }
    }
}
set core_width  [um [expr {$core_ux - $core_lx}]]
set core_height [um [expr {$core_uy - $core_ly}]]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $utilization_max}] [format \
    "utilization %.1f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f%% routed" \
    $utilization $cell_area $macro_area $core_area $utilization_max]

set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] [format \
    "core %.0f x %.0f um, aspect %.3f, 4:3 within %.0f%%" $core_width $core_height $aspect [expr {100 * $aspect_tolerance}]]

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# A flop's clock is followed up through buffers and clock gates to its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { set gated 1 }
            set next [$inst findITerm CLK]
            if {$next eq "NULL"} { set next [$inst findITerm A] }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return [list "" $gated]
}

set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
        set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    }
}
verdict [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups"

# Each group needs two resettable scan flops on the ungated core clock with
# the reset held by a tie cell, and one gate of each kind.
set incomplete {}
set centres {}
set spread_max 0.0
dict for {number members} $groups {
    set faults {}
    set flops 0
    set kinds {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[regexp {__([a-z0-9]+)_\d+$} [$master getName] -> family] && $family in $spare_gates} {
            dict set kinds $family 1
        }
        if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm RESET_B] eq "NULL"} continue

        incr flops
        lassign [clock_source [$inst findITerm CLK]] clock gated
        if {$clock ne "clk" || $gated} {
            lappend faults "[$inst getName] clocked by [expr {$clock eq "" ? "nothing" : $clock}][expr {$gated ? " through a gate" : ""}]"
        }
        set tie ""
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset ne "NULL"} {
            foreach driver [$reset getITerms] {
                if {[$driver isOutputSignal]} {
                    set tie "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
                }
            }
        }
        if {![string match *__conb_*/HI $tie] && ![dict exists $used [$inst getName]]} {
            lappend faults "[$inst getName] reset from [expr {$tie eq "" ? "nothing" : $tie}]"
        }
    }
    if {$flops != 2} { lappend faults "$flops resettable scan flops" }
    foreach kind $spare_gates {
        if {![dict exists $kinds $kind]} { lappend faults "no $kind" }
    }
    if {[llength $faults]} { lappend incomplete "spare_$number: [join $faults {, }]" }

    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    dict set centres $number [list $x $y]
    foreach inst $members {
        lassign [centre $inst] member_x member_y
        set spread_max [expr {max($spread_max, hypot($member_x - $x, $member_y - $y))}]
    }
}
verdict [expr {![llength $incomplete]}] \
    "[expr {[dict size $groups] - [llength $incomplete]}] of [dict size $groups] spare groups complete [join [lrange $incomplete 0 4] {; }]"

set share [expr {100.0 * $spare_area / ($cell_area - $tap_area)}]
verdict [expr {$share >= $spare_share_min}] [format \
    "spare cells %.0f um2, %.2f%% of the cell area without taps, at least %.1f%%" $spare_area $share $spare_share_min]

# ------------------------------------------------------------------------------
# Spare spacing and reach
# ------------------------------------------------------------------------------

# Groups are binned by the reach, so that a nearest group within twice the
# reach is found among the bins two steps around.
set bin $spare_reach_max
set bins [dict create]
dict for {number centre} $centres {
    lassign $centre x y
    dict lappend bins [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}] [list $number $x $y]
}
proc nearest {x y {skip ""}} {
    set best_euclid inf
    set best_axis inf
    set column [expr {int(floor($x / $::bin))}]
    set row    [expr {int(floor($y / $::bin))}]
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {![dict exists $::bins $key]} continue
            foreach group [dict get $::bins $key] {
                lassign $group number cx cy
                if {$number eq $skip} continue
                set best_euclid [expr {min($best_euclid, hypot($cx - $x, $cy - $y))}]
                set best_axis   [expr {min($best_axis, max(abs($cx - $x), abs($cy - $y)))}]
            }
        }
    }
    return [list $best_euclid $best_axis]
}
proc shown {distance} {
    return [expr {$distance > 2 * $::bin ? "over [expr {2 * $::bin}]" : [format %.1f $distance]}]
}

set far {}
set spacing_max 0.0
dict for {number centre} $centres {
    lassign [nearest {*}$centre $number] distance
    if {$distance > $spacing_max} { set spacing_max $distance }
    if {$distance > $spare_spacing_max} {
        lappend far [format "spare_%s at (%.0f, %.0f)" $number {*}$centre]
    }
}
verdict [expr {[dict size $centres] > 1 && ![llength $far]}] [format \
    "nearest neighbour of every spare group within %.0f um, largest %s um %s" \
    $spare_spacing_max [shown $spacing_max] [join [lrange $far 0 4] {, }]]

# The standard-cell area is sampled at the raster centres inside the core and
# outside every macro's halo. Reach is taken along each axis, which is what a
# square grid of the spacing bounds. The straight-line figure is reported too.
set halo [dict get $settings MACRO_HALO_UM]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                          [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set points 0
set unreached 0
set reach_axis 0.0
set reach_euclid 0.0
set worst ""
set holes {}
for {set x [expr {[um $core_lx] + $raster_um / 2}]} {$x < [um $core_ux]} {set x [expr {$x + $raster_um}]} {
    for {set y [expr {[um $core_ly] + $raster_um / 2}]} {$y < [um $core_uy]} {set y [expr {$y + $raster_um}]} {
        set blocked 0
        foreach box $keepouts {
            lassign $box lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { set blocked 1; break }
        }
        if {$blocked} continue
        incr points
        lassign [nearest $x $y] euclid axis
        set reach_euclid [expr {max($reach_euclid, $euclid)}]
        if {$axis > $reach_axis} {
            set reach_axis $axis
            set worst [format "(%.0f, %.0f)" $x $y]
        }
        if {$axis > $spare_reach_max} {
            incr unreached
            dict incr holes [format "(%.0f, %.0f)" [expr {floor($x / $spare_spacing_max) * $spare_spacing_max}] \
                                                  [expr {floor($y / $spare_spacing_max) * $spare_spacing_max}]]
        }
    }
}
verdict [expr {$points > 0 && $unreached == 0}] [format \
    "%d of %d standard-cell points on a %.0f um raster within %.0f um of a spare group along each axis, farthest %s um at %s (straight line %s um)" \
    [expr {$points - $unreached}] $points $raster_um $spare_reach_max [shown $reach_axis] $worst [shown $reach_euclid]]
set largest [lrange [lsort -integer -decreasing -stride 2 -index 1 $holes] 0 9]
foreach {corner count} $largest {
    puts [format "Spare reach: %6.0f um2 out of reach in the %.0f um square from %s um" \
        [expr {$count * $raster_um * $raster_um}] $spare_spacing_max $corner]
}
puts [format "Spare groups: %d, %.0f um2, members at most %.1f um from their group centre" \
    [dict size $groups] $spare_area $spread_max]

puts [expr {$failures ? "LAYOUT CHECK FAILED: $failures findings" : "LAYOUT CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
