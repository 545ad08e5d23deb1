# ------------------------------------------------------------------------------
# macros.tcl : SRAM placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set ::dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_lx [expr {[$core xMin] / double($::dbu)}]
set ::core_ly [expr {[$core yMin] / double($::dbu)}]
set core_ux [expr {[$core xMax] / double($::dbu)}]
set core_uy [expr {[$core yMax] / double($::dbu)}]

set row  [lindex [$block getRows] 0]
set ::site_width [expr {[[$row getSite] getWidth] / double($::dbu)}]
set ::row_height [expr {[[$row getSite] getHeight] / double($::dbu)}]

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap_x {x} {
    return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}

# Rows give the y grid. Of the rows within 16 of the wanted place, on the side
# that keeps a channel at least as wide as asked, the nearest is taken whose
# macro top edge lies within 0.25 um of 0.8 um above a multiple of 6.9 um,
# because SRAM pins routed cleanly there and overflowed further off.
proc pick_y {target height {side both}} {
    set base [expr {($target - $::core_ly) / $::row_height}]
    set base [expr {int($side eq "up" ? ceil($base) : $side eq "down" ? floor($base) : round($base))}]
    set best {}
    for {set distance 0} {$distance <= 16} {incr distance} {
        foreach step [list $distance [expr {-$distance}]] {
            if {($side eq "up" && $step < 0) || ($side eq "down" && $step > 0)} continue
            set y [expr {$::core_ly + ($base + $step) * $::row_height}]
            set offset [expr {fmod($y + $height - 0.8, 6.9)}]
            set miss [expr {min($offset, 6.9 - $offset)}]
            if {$miss <= 0.25} { return $y }
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $y $miss] }
        }
    }
    return [lindex $best 0]
}

# Signal pins of a macro on one edge of its master (R0), connected in the design.
proc edge_pins {inst edge} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$iterm getNet] eq "NULL"} continue
        set box [$mterm getBBox]
        set near $::dbu
        set side [expr {[$box xMin] < $near ? "west" : [$box xMax] > $width - $near ? "east" :
                        [$box yMin] < $near ? "south" : [$box yMax] > $height - $near ? "north" : "inside"}]
        if {$side eq $edge} { incr count }
    }
    return $count
}

# A channel in front of a pin edge holds the halo, a row of at least 14 um,
# which is the shortest row that gets a tap, and one track for each wire that
# runs along it, at half of the tracks free on the layer that it takes.
proc channel_width {wires pitch} {
    set width [expr {$::env(MACRO_HALO_UM) + 14.0 + $wires * $pitch / 0.5}]
    return [expr {ceil($width / $::site_width) * $::site_width}]
}

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-28s %-5s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set large "sky130_sram_2kbyte_1rw1r_32x512_8"
set small "sky130_sram_1kbyte_1rw1r_32x256_8"
set banks       [macros_of $large u_win_bank*]
set tile_buffer [macros_of $large u_tile_buf*]
set corner_mems [macros_of $small u_corner_mem*]
if {[llength $banks] != 4 || [llength $tile_buffer] != 1 || [llength $corner_mems] != 2} {
    error "expected 4 window banks, 1 tile buffer and 2 corner memories, found [llength $banks], [llength $tile_buffer] and [llength $corner_mems]"
}

set large_master [[lindex $banks 0] getMaster]
set large_width  [expr {[$large_master getWidth] / double($::dbu)}]
set large_height [expr {[$large_master getHeight] / double($::dbu)}]
set small_master [[lindex $corner_mems 0] getMaster]
set small_width  [expr {[$small_master getWidth] / double($::dbu)}]
set small_height [expr {[$small_master getHeight] / double($::dbu)}]

# ------------------------------------------------------------------------------
# Window bank cluster
# ------------------------------------------------------------------------------

# The cluster stands near the east edge, below a band along the north edge
# for the fetch unit and the top banks' port 0 registers. Port 1 lies on each
# macro's upper edge in R0, so the top banks are mirrored to face it down into
# the row channel, and the right column is flipped to face the column channel.
# Its port 0 address pins then face east, and their wires run north or south
# along the east channel on met4, which the macros' own spacing exceeds.
set north_band  100.0
set row_channel 300.0
set col_channel  60.0

lassign $banks bank0 bank1 bank2 bank3
set east_wires [expr {max([edge_pins $bank1 west], [edge_pins $bank3 west])}]
set east_need [channel_width $east_wires 0.92]
set east_channel [expr {max($east_need, ceil($col_channel / $::site_width) * $::site_width)}]
puts [format "East channel %.2f um for %d pins, %.2f um needed" $east_channel $east_wires $east_need]

set right_x [expr {$core_ux - $east_channel - $large_width}]
set left_x  [expr {$right_x - $large_width - ceil($col_channel / $::site_width) * $::site_width}]
set top_y   [pick_y [expr {$core_uy - $north_band - $large_height}] $large_height down]
set lower_y [pick_y [expr {$top_y - $row_channel - $large_height}] $large_height down]

place_macro $bank0 $left_x  $top_y   MX
place_macro $bank1 $right_x $top_y   R180
place_macro $bank2 $left_x  $lower_y R0
place_macro $bank3 $right_x $lower_y MY

# ------------------------------------------------------------------------------
# Tile buffer
# ------------------------------------------------------------------------------

# Beside the row channel, with the capture strip between it and the tap pins.
set tile_x [snap_x [expr {$::core_lx + 150.0}]]
set channel_middle [expr {($lower_y + $large_height + $top_y) / 2.0}]
set tile_y [pick_y [expr {$channel_middle - $large_height / 2.0}] $large_height]
place_macro [lindex $tile_buffer 0] $tile_x $tile_y R0

# ------------------------------------------------------------------------------
# Corner memories
# ------------------------------------------------------------------------------

# Side by side in the south near the AHB pins. Both long edges carry pins, so
# the pair keeps a strip to the south edge for the port 0 wiring. Its wires
# leave the pins and turn east or west along the strip on met3, so half of
# them pass the middle of the edge.
lassign $corner_mems corner0 corner1
set south_wires [expr {max([edge_pins $corner0 south], [edge_pins $corner1 south])}]
set south_strip [channel_width [expr {($south_wires + 1) / 2}] 0.68]
puts [format "South strip %.2f um for %d pins" $south_strip $south_wires]
set middle [expr {($::core_lx + $core_ux) / 2.0}]
set pair_gap [expr {ceil($col_channel / $::site_width) * $::site_width}]
set corner_y [pick_y [expr {$::core_ly + $south_strip}] $small_height up]
set corner1_x [snap_x [expr {$middle + $pair_gap / 2.0}]]
place_macro $corner0 [expr {$corner1_x - $pair_gap - $small_width}] $corner_y R0
place_macro $corner1 $corner1_x $corner_y MY

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# The placer fills the channels between the banks, and global routing then
# overflows where the channels open. Soft blockages over the mouths keep the
# cells there thin, so that the wires into the channels get through.
set mouth $::env(CHANNEL_MOUTH_UM)
if {$mouth > 0} {
    set column_lx [expr {$left_x + $large_width}]
    set row_ly    [expr {$lower_y + $large_height}]
    set mouths [list \
        [list [expr {$left_x - $mouth}] $row_ly [expr {$left_x + $mouth}] $top_y] \
        [list $column_lx [expr {$top_y + $large_height - $mouth}] $right_x [expr {$top_y + $large_height + $mouth}]] \
        [list $column_lx [expr {$top_y - $mouth}] $right_x [expr {$top_y + $mouth}]] \
        [list $column_lx [expr {$row_ly - $mouth}] $right_x [expr {$row_ly + $mouth}]] \
        [list $column_lx [expr {$lower_y - $mouth}] $right_x [expr {$lower_y + $mouth}]]]
    foreach box $mouths {
        lassign $box lx ly ux uy
        set blockage [odb::dbBlockage_create $block [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
            [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]]
        $blockage setSoft
        puts [format "Soft blockage over a channel mouth (%.0f, %.0f) to (%.0f, %.0f)" $lx $ly $ux $uy]
    }
}
