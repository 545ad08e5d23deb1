# ------------------------------------------------------------------------------
# post_pdn.tcl : wide met5 straps over the SRAMs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# A 1.6 um strap crossing a 1.74 um ring side holds a single 0.8 um cut, and
# the crossing nearest to where a macro draws its current then carries most of
# that current. Over every SRAM the straps are widened to 4.8 um, room for
# three cuts at each ring crossing, which post_route.tcl adds. The strap ends
# at the block edges keep 1.6 um.
set sram_strap_width [expr {round(4.8 * $dbu)}]

# ------------------------------------------------------------------------------
# SRAM outlines
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $srams]} {
    error "post_pdn: no SRAM found"
}

# ------------------------------------------------------------------------------
# Wider straps
# ------------------------------------------------------------------------------

set met5 [[ord::get_db_tech] findLayer met5]
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($y0 + $y1) / 2}]
            foreach sram $srams {
                lassign $sram name sx0 sy0 sx1 sy1
                if {$centre < $sy0 || $centre > $sy1 || $x0 > $sx0 || $x1 < $sx1} continue
                odb::dbSBox_create $swire $met5 $sx0 [expr {$centre - $sram_strap_width / 2}] \
                    $sx1 [expr {$centre + $sram_strap_width / 2}] STRIPE
                incr widened
            }
        }
    }
}
puts "SRAM straps: $widened strap crossings widened to [expr {$sram_strap_width / double($dbu)}] um"

source [file join $::env(FLOW_SCRIPTS) check_supplies.tcl]
