# ------------------------------------------------------------------------------
# post_route.tcl : three-cut joins of the met5 straps to the SRAM rings
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# The 4.8 um straps over each SRAM (post_pdn.tcl) hold three via4 cuts where
# they cross a ring side. The taller vias go in only after detailed routing.
# Their met4 lies within the ring side and touches no signal, but the global
# router counts it as a blockage of its own, and placement and routing would
# then change with the grid above them.
set sram_cut_rows 3

# ------------------------------------------------------------------------------
# Ring sides on met4, by net
# ------------------------------------------------------------------------------

set sides {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach {layer rect} [join [$iterm getGeometries]] {
            if {[$layer getName] ne "met4"} continue
            dict lappend sides $net [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}
if {![dict size $sides]} {
    error "post_route: no SRAM ring side found"
}

proc ring_side {sides net x y} {
    foreach side [dict get $sides $net] {
        lassign $side x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $side }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Taller vias
# ------------------------------------------------------------------------------

# Each ring via is replaced by the same via with as many rows of cuts, up to
# three, as the ring side holds at that height.
set tall_vias [dict create]
set replaced [dict create]
foreach net_name [dict keys $sides] {
    foreach swire [[$block findNet $net_name] getSWires] {
        set joins {}
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "met4"} continue
            lassign [$box getViaXY] x y
            set side [ring_side $sides $net_name $x $y]
            if {$side ne ""} { lappend joins [list $box $via $x $y $side] }
        }

        foreach join $joins {
            lassign $join box via x y side
            set params [$via getViaParams]
            set rows $sram_cut_rows
            while {$rows > 1} {
                set half [expr {($rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]) / 2 \
                                + [$params getYBottomEnclosure]}]
                if {$y - $half >= [lindex $side 1] && $y + $half <= [lindex $side 3]} break
                incr rows -1
            }
            if {$rows == [$params getNumCutRows]} continue

            set key "[$via getName] $rows"
            if {![dict exists $tall_vias $key]} {
                $params setNumCutRows $rows
                set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
                                  + 2 * [$params getYTopEnclosure]}]
                set tall [odb::dbVia_create $block [join [lreplace [split [$via getName] _] 3 4 $height $rows] _]]
                $tall setViaGenerateRule [$via getViaGenerateRule]
                $tall setViaParams $params
                dict set tall_vias $key $tall
            }
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $tall_vias $key] $x $y STRIPE
            dict incr replaced $rows
        }
    }
}
puts "SRAM ring vias: [join [lmap {rows count} $replaced {format "%d with %d cuts" $count $rows}] {, }]"
