# ------------------------------------------------------------------------------
# check_supplies.tcl : stop on an unconnected supply
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# every supply pin on a net of its kind
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    puts [join [lrange $loose 0 19] \n]
    error "[llength $loose] supply pins are not on a supply net"
}

# every supply net joined to its pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
puts "Supplies: every supply pin is on the grid"
