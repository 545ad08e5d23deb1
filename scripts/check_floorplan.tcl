# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against the floorplan and scan targets
# ------------------------------------------------------------------------------

# The placed utilization must leave room for the taps' share, the clock tree,
# hold buffers and timing repair, which added 0.77 points in release 1.2
# (run 41) and 0.81 points with the netlist synthesized for 10 ns (runs 49
# and 50), before the routed limit of 46%.
set placed_utilization_max 45.2
set macro_spacing_min      60.0

set expected_orient {
    u_win_bank0.u_macro   MX
    u_win_bank1.u_macro   R180
    u_win_bank2.u_macro   R0
    u_win_bank3.u_macro   MY
    u_tile_buf.u_macro    R0
    u_corner_mem0.u_macro R0
    u_corner_mem1.u_macro MY
}
set expected_side {
    tap_*      left
    rd_*       top
    ahb_*      bottom
    irq        bottom
    clk        bottom
    hclk       bottom
    rst_n      bottom
    hresetn    bottom
    scan_*     bottom
    test_mode  bottom
}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Layout and settings
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(FLOORPLAN_VIEWS)/*.lef] {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
if {[info exists ::env(FLOORPLAN_EDIT)]} {
    source $::env(FLOORPLAN_EDIT)
}

set settings [dict create]
set file [open $::env(FLOORPLAN_SETTINGS)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match *__fill_* [$master getName]] && ![string match *__decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $placed_utilization_max}] [format \
    "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f%% placed" \
    $utilization $cell_area $macro_area $core_area $placed_utilization_max]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

verdict [expr {[llength $macros] == 7}] "[llength $macros] SRAM macros, 7 planned"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set wanted [expr {[dict exists $expected_orient $name] ? [dict get $expected_orient $name] : "none"}]
    verdict [expr {$orient eq $wanted}] "$name orientation $orient, planned $wanted"
}

# Each macro is flush with a core edge or keeps the spacing from it, and
# keeps the spacing from every other macro. It is flush only with an edge
# that none of its connected signal pins faces.
proc gap {low_a high_a low_b high_b} {
    return [expr {max($low_b - $high_a, $low_a - $high_b)}]
}
proc facing_pins {inst edge} {
    set box [$inst getBBox]
    set near [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        switch $edge {
            west  { set on [expr {[$pin xMin] - [$box xMin] < $near}] }
            east  { set on [expr {[$box xMax] - [$pin xMax] < $near}] }
            south { set on [expr {[$pin yMin] - [$box yMin] < $near}] }
            north { set on [expr {[$box yMax] - [$pin yMax] < $near}] }
        }
        if {$on} { incr count }
    }
    return $count
}
set spacing_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                                  south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        set distance [um $distance]
        if {$distance != 0 && $distance < $macro_spacing_min} {
            lappend spacing_faults [format "%s %.1f um from the %s edge" [$inst getName] $distance $edge]
        }
        if {$distance == 0 && [set facing [facing_pins $inst $edge]] > 0} {
            lappend spacing_faults [format "%s flush with the %s edge, which %d of its signal pins face" [$inst getName] $edge $facing]
        }
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set other_box [$other getBBox]
        set gap_x [um [gap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]]
        set gap_y [um [gap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]]
        if {max($gap_x, $gap_y) < $macro_spacing_min} {
            lappend spacing_faults [format "%s and %s %.1f um apart" [$inst getName] [$other getName] [expr {max($gap_x, $gap_y)}]]
        }
    }
}
verdict [expr {![llength $spacing_faults]}] "macro spacing of ${macro_spacing_min} um or flush [join $spacing_faults {, }]"

# No standard cell lies within a macro's halo.
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the [dict get $settings MACRO_HALO_UM] um macro keep-outs"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $expected_side {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
            set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                            [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
            if {$side ne $wanted && [$bterm getSigType] ni {POWER GROUND}} {
                lappend misplaced "$name on $side"
            }
        }
    }
}
verdict [expr {![llength $misplaced]}] "pin sides by interface [lrange $misplaced 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {$top_layer eq "met4"}] "signal routing up to $top_layer, met4 planned"
set signal_layers [lsort [dict keys [dict remove $layers met5]]]
verdict [expr {[lsearch -not -inline -all $signal_layers {met[34]}] eq ""}] "signal pins on [join $signal_layers {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan input through the scan data pins to
# its scan output, and must stay on one clock.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set next [$driver findITerm CLK]
                if {$next eq "NULL"} { set next [$driver findITerm A] }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Buffers that repair put into a chain are passed through.
proc chain_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend found $bterm }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL" &&
                      [string match *__*buf* [[$inst getMaster] getName]]} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set wanted_chains [dict get $settings SCAN_CHAINS]
set chained 0
set chains 0
set chain_faults {}
for {set index 0} {$index < $wanted_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set clocks {}
    set length 0
    set ends_at_port 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next NULL
        foreach sink [chain_sinks $net] {
            if {[string match *BTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$index\]"} { set ends_at_port 1 }
                continue
            }
            set flop [$sink getInst]
            dict set clocks [clock_of $flop] 1
            set next [[$flop findITerm Q] getNet]
            incr length
        }
        set net $next
    }
    if {$length > 0 && $ends_at_port && [dict size $clocks] == 1} {
        incr chains
    } else {
        lappend chain_faults "chain $index: $length flops, clocks [dict keys $clocks], output [expr {$ends_at_port ? "reached" : "not reached"}]"
    }
    incr chained $length
}
verdict [expr {$chains == $wanted_chains}] "$chains of $wanted_chains scan chains whole and on one clock [join $chain_faults {; }]"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures findings" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
