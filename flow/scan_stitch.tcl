# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock and location
# ------------------------------------------------------------------------------

set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# The port that clocks a pin, through clock gates and buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Cells in bands of 40 um, the direction turning at each band, so that the
# chain runs up one half of the group and back down the other and both ends
# lie near the scan pins on the south edge.
proc snake {cells upward} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach cell $cells {
        lassign [center $cell] x y
        set band_index [expr {$y / $band}]
        if {!$upward} { set band_index [expr {-$band_index}] }
        set along [expr {$band_index % 2 ? -$x : $x}]
        lappend keyed [list $band_index $along $cell]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc order_chain {cells} {
    set by_x [lmap entry [lsort -integer -index 0 [lmap cell $cells { list [lindex [center $cell] 0] $cell }]] { lindex $entry 1 }]
    set half [expr {[llength $by_x] / 2}]
    set chain [concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]]

    # A chain that ended on a synchronizer's first stage would give that stage
    # a second reader, the scan output.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
        incr last -1
    }
    return $chain
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_q]
        $pin connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The scan output was tied low through a buffer, which now takes the chain's
# last flop instead, or a new buffer at the pin does. Ties left driving
# nothing go.
proc drive_scan_out {name net} {
    set port [port_net $name]
    set driver NULL
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst ne "NULL" && [string match *__buf_* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            set old $port
            $driver disconnect
        }
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] [scan_name $name buffer]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port
        set pin_box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xCenter] [$pin_box yMax]
        $buffer setPlacementStatus PLACED
    }
    if {[info exists old] && $old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbNet_destroy $old
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
}

# New names carry no brackets, which parasitics readers take for bus bits:
# scan_in[2] gives scan_in_buffer_2.
proc scan_name {port kind} {
    regexp {^(\w+)\[(\d+)\]$} $port whole base index
    return ${base}_${kind}_$index
}

# Each scan input reaches its chain through a buffer at the pin, so that no
# port drives a flop directly.
proc scan_in_net {name} {
    set port [port_net $name]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] [scan_name $name buffer]]
    [$buffer findITerm A] connect $port
    set net [odb::dbNet_create $::block [scan_name $name buffered]]
    [$buffer findITerm X] connect $net
    set pin_box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xCenter] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
    return $net
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set by_clock [dict create clk {} hclk {}]
foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $source]} {
        error "[$inst getName] is clocked from '$source', which no chain serves"
    }
    dict lappend by_clock $source $inst
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chain 0 takes the AHB clock. The core clock's flops are cut into vertical
# strips of equal count, one chain each, so that every chain stays short.
set chains [list [order_chain [dict get $by_clock hclk]]]
set core_flops [lmap entry [lsort -integer -index 0 [lmap cell [dict get $by_clock clk] { list [lindex [center $cell] 0] $cell }]] { lindex $entry 1 }]
set strips [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last  [expr {($strip + 1) * $total / $strips - 1}]
    lappend chains [order_chain [lrange $core_flops $first $last]]
}

set index 0
foreach chain $chains {
    set previous [scan_in_net "scan_in\[$index\]"]
    foreach flop $chain {
        set data [$flop findITerm SCD]
        $data disconnect
        # A net kept for B0 may be a flop output, and takes the chain's load
        # like any other.
        set kept [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        $data connect $previous
        $previous setDoNotTouch $kept
        set previous [output_net $flop]
    }
    drive_scan_out "scan_out\[$index\]" $previous
    puts [format "Scan: chain %d, %s, %d flops" $index [expr {$index ? "clk" : "hclk"}] [llength $chain]]
    incr index
}
