# ------------------------------------------------------------------------------
# eco_b0.tcl : stepping B0 metal-only change on spare cells
# ------------------------------------------------------------------------------

set out_dir    $::env(ECO_RESULTS)
set report_dir $::env(ECO_REPORTS)
file mkdir $out_dir $report_dir

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)
set_thread_count 4

set ::block  [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]

# Longest wire, in um, that one spare cell drives before a spare inverter
# takes the signal on. Spares are all of the smallest size. The other spare
# gates drive less than an inverter, and a NOR2 missed the slew limit on
# 290 um, so their nets get the shorter reach.
set ::hop_um      250.0
set ::weak_hop_um 150.0
set gate_limit 30

# A bad case for the checks may change these settings.
if {[info exists ::env(ECO_EDIT)]} {
    source $::env(ECO_EDIT)
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc fail {text} {
    puts "B0 ECO FAILED: $text"
    exit 1
}

# Names keep the escapes of the netlist, which patterns do not carry.
proc plain {name} { return [string map {\\ ""} $name] }

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($::micron)}] [expr {[$box yCenter] / double($::micron)}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc find_registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [$inst findITerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    if {![llength $found]} { fail "no register matches $pattern" }
    return $found
}

proc find_register {pattern} {
    set found [find_registers $pattern]
    if {[llength $found] != 1} { fail "[llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc register_output {pattern} {
    set net [[[find_register $pattern] findITerm Q] getNet]
    if {$net eq "NULL"} { fail "register $pattern drives nothing" }
    return $net
}

# Every net that carries a signal through buffers (polarity 1) or inverters
# (polarity -1), the net itself included.
proc copies {net} {
    set found [list [list $net 1]]
    set queue $found
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current polarity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?buf(buf)?_\d+$} $master]} {
                set flip 1
            } elseif {[regexp {__(clk)?inv_\d+$|__bufinv_\d+$} $master]} {
                set flip -1
            } else {
                continue
            }
            set next [output_net $inst]
            if {$next eq "NULL"} continue
            set item [list $next [expr {$polarity * $flip}]]
            lappend found $item
            lappend queue $item
        }
    }
    return $found
}

# The pin of a net nearest to a point, as {distance point}.
proc nearest_pin {net point} {
    set best [list inf {}]
    foreach iterm [$net getITerms] {
        set place [center [$iterm getInst]]
        set gap [distance $place $point]
        if {$gap < [lindex $best 0]} { set best [list $gap $place] }
    }
    return $best
}

# The read strobe of the register file, reg_valid and not reg_write, comes
# from the one gate that combines the two slave registers. Synthesis gave it
# no name, so the gate is found by its function on copies of both.
set ::two_input_gates {
    and2  {$A && $B}          and2b {!$A_N && $B}       or2   {$A || $B}
    or2b  {$A || !$B_N}       nand2 {!($A && $B)}       nand2b {!(!$A_N && $B)}
    nor2  {!($A || $B)}       nor2b {!$A && $B_N}
}
proc read_strobe {valid write} {
    set sign [dict create]
    foreach item [copies $write] {
        dict set sign [[lindex $item 0] getName] [list write [lindex $item 1]]
    }
    foreach item [copies $valid] {
        dict set sign [[lindex $item 0] getName] [list valid [lindex $item 1]]
    }
    set found {}
    foreach item [copies $valid] {
        foreach load [[lindex $item 0] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![regexp {__([a-z0-9]+)_\d+$} [[$inst getMaster] getName] -> kind]} continue
            if {![dict exists $::two_input_gates $kind]} continue
            set pins {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $sign [$net getName]]} { set pins {}; break }
                lappend pins [$iterm getMTerm] {*}[dict get $sign [$net getName]]
            }
            if {[llength $pins] != 6} continue
            set table {}
            foreach {v w} {0 0 0 1 1 0 1 1} {
                foreach {mterm role polarity} $pins {
                    set value [expr {$role eq "valid" ? $v : $w}]
                    set [$mterm getName] [expr {$polarity > 0 ? $value : !$value}]
                }
                lappend table [expr [dict get $::two_input_gates $kind]]
            }
            set output [output_net $inst]
            if {$output eq "NULL"} continue
            if {$table eq {0 0 1 0}} { lappend found [list $output 1] }
            if {$table eq {1 1 0 1}} { lappend found [list $output -1] }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} { fail "[llength $found] read strobes found from the slave registers" }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Members by their cell, and each group by the centre of its members.
set ::free   [dict create]
set ::places [dict create]
set ::ties   [dict create]
foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {__(sdfrtp|conb|nand2|nor2|inv|mux2|a21oi)_} $master -> kind]} continue
    if {$kind eq "conb"} {
        dict set ::ties $group $inst
    } else {
        dict lappend ::free $group [list $kind $inst]
    }
    dict lappend ::places $group [center $inst]
}
dict for {group points} $::places {
    dict set ::places $group [centroid $points]
}
if {![dict size $::free]} { fail "no spare groups" }
puts [format "B0 ECO: %d spare groups" [dict size $::free]]

set ::used    {}
set ::touched [dict create]
set ::count   [dict create limit 0 unchecked 0]

# The free member of the nearest group whose kind comes first in the list.
proc take {kinds point change} {
    set best {}
    set best_gap inf
    dict for {group members} $::free {
        set gap [distance [dict get $::places $group] $point]
        if {$gap >= $best_gap} continue
        foreach kind $kinds {
            set index [lsearch -index 0 $members $kind]
            if {$index >= 0} {
                set best [list $group $index]
                set best_gap $gap
                break
            }
        }
    }
    if {![llength $best]} { fail "no free spare of kind $kinds" }
    lassign $best group index
    set members [dict get $::free $group]
    set inst [lindex $members $index 1]
    dict set ::free $group [lreplace $members $index $index]
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1"} {
        dict incr ::count $change
    }
    lappend ::used [list $change $inst]
    return $inst
}

proc group_of {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    return $group
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Moves one pin to a net, and marks both nets for routing.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc drive {inst name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "net $name exists already" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    touch $net
    dict set ::made $name 1
    return $net
}

set ::net_index 0
proc new_name {stem} {
    return "b0_${stem}_[incr ::net_index]"
}

# A spare inverter, or a NAND or NOR with both inputs joined, near a point.
proc invert {net point change stem} {
    set inst [take {inv nand2 nor2} $point $change]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { hook $inst [[$iterm getMTerm] getName] $net }
    }
    return [drive $inst [new_name $stem]]
}

# Nets that spare cells drive, with their new length judged whole rather
# than from the nearest pin.
set ::made [dict create]
proc span {net point} {
    set xs [list [lindex $point 0]]
    set ys [list [lindex $point 1]]
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The copy of a signal that reaches a point with the fewest spare inverters,
# with the polarity asked for (1, -1, or 0 for either). A copy more than a
# hop away comes through a chain of inverters laid evenly along the way.
# Returns {net polarity}; base is the polarity of the net itself.
proc fetch {net point polarity change stem {base 1}} {
    set best {}
    foreach item [copies $net] {
        lassign $item copy sign
        set sign [expr {$sign * $base}]
        lassign [nearest_pin $copy $point] gap place
        set reach $::hop_um
        if {[dict exists $::made [$copy getName]]} {
            set gap [span $copy $point]
            set driver [[$copy getFirstOutput] getInst]
            if {![string match *__inv_* [[$driver getMaster] getName]]} { set reach $::weak_hop_um }
        }
        set hops [expr {$gap > $reach ? int(ceil($gap / $reach)) : 0}]
        if {$polarity != 0 && $sign * ($hops % 2 ? -1 : 1) != $polarity} {
            incr hops
        }
        if {![llength $best] || $hops < [lindex $best 0] || ($hops == [lindex $best 0] && $gap < [lindex $best 1])} {
            set best [list $hops $gap $copy $sign $place]
        }
    }
    lassign $best hops gap copy sign start
    lassign $start x0 y0
    lassign $point x1 y1
    for {set step 1} {$step <= $hops} {incr step} {
        set share [expr {double($step) / $hops}]
        set along [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        set copy [invert $copy $along $change $stem]
        set sign [expr {-$sign}]
    }
    return [list $copy $sign]
}

# Loads grouped so that each group lies within reach of one spare gate:
# pins closer than the link distance join, and a group of more than the
# given count is halved along its longer side.
proc cluster {iterms link most} {
    set groups {}
    foreach iterm $iterms {
        set place [center [$iterm getInst]]
        set joined [list [list $iterm $place]]
        set kept {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {[distance [lindex $member 1] $place] <= $link} { set near 1; break }
            }
            if {$near} { lappend joined {*}$group } else { lappend kept $group }
        }
        set groups [linsert $kept end $joined]
    }
    set result {}
    while {[llength $groups]} {
        set groups [lassign $groups group]
        if {[llength $group] <= $most} {
            lappend result $group
            continue
        }
        set xs [lmap member $group { lindex $member 1 0 }]
        set ys [lmap member $group { lindex $member 1 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index [list 1 $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return [lmap group $result { lmap member $group { lindex $member 0 } }]
}

proc places {iterms} {
    return [lmap iterm $iterms { center [$iterm getInst] }]
}

# ------------------------------------------------------------------------------
# Objects of both changes
# ------------------------------------------------------------------------------

set grant       [find_net u_control.u_fetch.alloc_grant]
set count_bit   [register_output {u_control.u_fetch.outstanding_count\[3\]*}]
set size_pulse  [register_output {u_control.u_scheduler.retire_size_pulse*}]
set edge_pulse  [register_output {u_control.u_scheduler.retire_edge_pulse*}]
set w1c_strobe  [find_net u_regs.status_w1c_strobe]
set read_select [find_net u_regs.status_read_select]
set write_bit   [register_output {u_ahb_slave.reg_wdata\[4\]*}]
set read_flop   [find_register {u_regs.reg_rdata\[4\]*}]
set status_regs [find_registers {u_regs.status\[*}]
lassign [read_strobe [register_output {u_ahb_slave.reg_valid*}] [register_output {u_ahb_slave.reg_write*}]] \
    read_access read_access_sign

# A0 marks the nets that B0 attaches to do-not-touch, so that repair left
# them whole. This change is the one that may edit them.
foreach net [list $grant $w1c_strobe $read_select] {
    $net setDoNotTouch 0
}

set resets {}
foreach inst $status_regs {
    lappend resets [[[$inst findITerm RESET_B] getNet] getName]
}
set resets [lsort -unique $resets]

# Repair may split the reset into buffered copies. They count as one reset
# when each traces back through buffers to the same net.
proc reset_root {name} {
    set net [[ord::get_db_block] findNet $name]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {__(clk)?buf(buf)?_\d+$} [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}
set roots [lsort -unique [lmap name $resets { reset_root $name }]]
if {[llength $roots] != 1} { fail "the STATUS registers have resets $resets from $roots" }
puts "B0 ECO: STATUS resets [join $resets {, }] from [lindex $roots 0]"
set resets [lrange $resets 0 0]
set core_reset [find_net [lindex $resets 0]]

set grant_loads {}
set grant_drivers 0
foreach iterm [$grant getITerms] {
    if {[$iterm isInputSignal]} { lappend grant_loads $iterm } else { incr grant_drivers }
}
if {$grant_drivers != 1 || ![llength $grant_loads]} { fail "alloc_grant has $grant_drivers drivers and [llength $grant_loads] loads" }

proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set cells_before [cell_state]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental

# ------------------------------------------------------------------------------
# Outstanding limit
# ------------------------------------------------------------------------------

# The grant's loads move to MUX2s that pass it while bit 3 of the count is
# low and give the group's tie-low otherwise. Buffers and inverters among
# the loads lead the grant's deep cones, so they get MUX2s of their own
# before the other loads are shared out by place. The count bit comes once
# to the middle of the loads, because its chain is on the critical path too.
set leaders {}
set others {}
foreach iterm $grant_loads {
    if {[regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaders $iterm
    } else {
        lappend others $iterm
    }
}
lassign [fetch $count_bit [centroid [places $grant_loads]] 0 limit limit_count] select sign

set allocator_nets [list $grant]
set grant_gates 0
foreach loads [concat [cluster $leaders 80.0 2] [cluster $others 80.0 12]] {
    set spot [centroid [places $loads]]
    set mux [take mux2 $spot limit]
    set low [[[dict get $::ties [group_of $mux]] findITerm LO] getNet]
    hook $mux S $select
    if {$sign > 0} {
        hook $mux A0 $grant
        hook $mux A1 $low
    } else {
        hook $mux A0 $low
        hook $mux A1 $grant
    }
    set gated [drive $mux [new_name alloc_grant]]
    lappend allocator_nets $gated
    foreach iterm $loads {
        set inst [$iterm getInst]
        hook $inst [[$iterm getMTerm] getName] $gated
    }
    incr grant_gates
    puts [format "B0 ECO: %s drives %d loads of the grant at (%.0f, %.0f)" [$mux getName] [llength $loads] {*}$spot]
}

# ------------------------------------------------------------------------------
# UNCHECKED status bit
# ------------------------------------------------------------------------------

# The bit is a spare flop beside STATUS on the core reset:
#   next = set | (unchecked & ~(w1c_strobe & wdata[4]))
# with set = size_pulse | edge_pulse, made as a MUX2 that gives the tie-high
# on set and the AOI21 hold term otherwise.
set site [centroid [lmap inst $status_regs { center $inst }]]
set flop [take sdfrtp $site unchecked]
set unchecked [[$flop findITerm Q] getNet]
if {$unchecked eq "NULL"} {
    set unchecked [drive $flop [new_name status_unchecked]]
}
hook $flop RESET_B $core_reset

set next_mux [take mux2 $site unchecked]
set hold_gate [take a21oi $site unchecked]
set unchecked_n [invert $unchecked [center $hold_gate] unchecked unchecked_n]
hook $hold_gate A1 [lindex [fetch $w1c_strobe [center $hold_gate] 1 unchecked w1c_strobe] 0]
hook $hold_gate A2 [lindex [fetch $write_bit [center $hold_gate] 1 unchecked write_data] 0]
hook $hold_gate B1 $unchecked_n
set hold [drive $hold_gate [new_name unchecked_hold]]

set pulses [centroid [list [lindex [nearest_pin $size_pulse $site] 1] [lindex [nearest_pin $edge_pulse $site] 1]]]
set set_gate [take nor2 $pulses unchecked]
hook $set_gate A [lindex [fetch $size_pulse [center $set_gate] 1 unchecked size_pulse] 0]
hook $set_gate B [lindex [fetch $edge_pulse [center $set_gate] 1 unchecked edge_pulse] 0]
set set_n [drive $set_gate [new_name unchecked_set_n]]

lassign [fetch $set_n [center $next_mux] 0 unchecked unchecked_set -1] set_net sign
set high [[[dict get $::ties [group_of $next_mux]] findITerm HI] getNet]
hook $next_mux S $set_net
if {$sign > 0} {
    hook $next_mux A0 $hold
    hook $next_mux A1 $high
} else {
    hook $next_mux A0 $high
    hook $next_mux A1 $hold
}
set next [drive $next_mux [new_name unchecked_next]]
hook $flop D $next

# The read data register takes
#   D = old_D | (read_access & status_read_select & unchecked)
# which holds its value while no read is under way, as old_D does. Its two
# gates on old_D's path are taken first, so that the repeaters of the
# fetched selects cannot use up the nearest group's inverter and send the
# read data through a distant one.
set read_site [center $read_flop]
set old_data [[$read_flop findITerm D] getNet]
set read_gate [take a21oi $read_site unchecked]
set data_n [drive $read_gate [new_name read_data_n]]
set read_data [invert $data_n $read_site unchecked read_data]
set select_gate [take nand2 $read_site unchecked]
hook $select_gate A [lindex [fetch $read_select [center $select_gate] 1 unchecked read_select] 0]
hook $select_gate B [lindex [fetch $unchecked [center $select_gate] 1 unchecked status_unchecked] 0]
set selected_n [drive $select_gate [new_name unchecked_read_n]]
set selected [invert $selected_n $read_site unchecked unchecked_read]
hook $read_gate A1 $selected
hook $read_gate A2 [lindex [fetch $read_access [center $read_gate] 1 unchecked read_access $read_access_sign] 0]
hook $read_gate B1 $old_data
hook $read_flop D $read_data

foreach change {limit unchecked} {
    if {[dict get $::count $change] > $gate_limit} {
        fail "[dict get $::count $change] spare gates for the $change change, above $gate_limit"
    }
}
foreach item $::used {
    [lindex $item 1] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Antennas are cured by
# metal bridges alone, since no cell may be added.
set rerouted {}
dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "B0 ECO: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $report_dir/eco_b0_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_db      $out_dir/gcv_b0_final.odb
write_def     $out_dir/gcv_b0_final.def
write_verilog -remove_cells $physical $out_dir/gcv_b0_final.v
write_sdc -no_timestamp $out_dir/gcv_b0_final.sdc

set usage [open $out_dir/eco_spares.txt w]
foreach item $::used {
    lassign $item change inst
    puts $usage [format "%-9s %-22s %-26s %s" $change [$inst getName] [[$inst getMaster] getName] [[output_net $inst] getName]]
}
foreach change {limit unchecked} {
    puts $usage "total $change [llength [lsearch -all -index 0 $::used $change]]"
}
close $usage

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { lappend ::failures $text }
}

if {[file exists $report_dir/eco_b0_drc.rpt]} {
    set file [open $report_dir/eco_b0_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    verdict [expr {$violations == 0}] "$violations router violations"
} else {
    verdict 0 "the router wrote no violation report"
}

set antennas [check_antennas -report_file $report_dir/eco_b0_antennas.rpt]
verdict [expr {$antennas == 0}] "$antennas antenna violations"

# Every cell, fill and taps included, keeps its master, place and orientation.
set cells_after [cell_state]
set added [llength [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]]
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} { incr changed }
}
verdict [expr {$added == 0 && $changed == 0}] "$added cells added, $changed removed, moved or resized"

set unrouted {}
foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict [expr {![llength $unrouted]}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 9]"

# Timing of the touched nets on the extracted wires, at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $report_dir/gcv_b0_final.spef
read_spef $report_dir/gcv_b0_final.spef

set pins {}
foreach name $rerouted {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set touched_nets [get_nets [lmap name $rerouted { string map {\\ ""} $name }]]

report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_b0_limits.rpt
set file [open $report_dir/eco_b0_limits.rpt]
set limits [read $file]
close $file
set limit_faults 0
foreach pin $pins {
    if {[string first "[plain $pin] " $limits] >= 0} {
        puts "limit violated at $pin"
        incr limit_faults
    }
}
verdict [expr {$limit_faults == 0}] "$limit_faults slew or capacitance violations on touched nets"

foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -through $touched_nets -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            verdict 0 "no $delay path through the touched nets at the $corner corner"
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        verdict [expr {$slack >= 0}] [format "%s corner, %s: worst slack %.3f ns through the touched nets" \
            $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
}
report_checks -through $touched_nets -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/eco_b0_setup.rpt
report_checks -through $touched_nets -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/eco_b0_hold.rpt

# The allocator path runs through the old grant or through the count bit's
# chain, and on through the MUX2s.
set allocator_nets [get_nets [lmap net $allocator_nets { plain [$net getName] }]]
foreach corner {slow fast} {
    set paths [find_timing_paths -through $allocator_nets -path_delay max -corner $corner -group_path_count 1]
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
    puts [format "B0 ECO: allocator path at the %s corner, slack %.3f ns, from %s to %s" $corner [lindex $worst 0] \
        [get_full_name [get_property [lindex $worst 1] startpoint]] [get_full_name [get_property [lindex $worst 1] endpoint]]]
}

if {[llength $failures]} {
    fail "[llength $failures] checks: [join $failures {; }]"
}
puts "B0 ECO PASSED: [dict get $::count limit] gates for the limit, [dict get $::count unchecked] gates and a flop for UNCHECKED"
