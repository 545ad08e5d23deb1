# ------------------------------------------------------------------------------
# check_b0_sites.tcl : respin sites in a routed layout
# ------------------------------------------------------------------------------

# Spare cells cost B0 up to 1.13 ns on the grant, 2.38 ns on the count bit's
# wire and more on the STATUS read, and B0 can resize nothing, so A0 keeps
# these reserves at the 10 ns period.
set grant_slack_min  1.5
set count_slack_min  1.5
set status_slack_min 2.5
set spare_reach      150.0
set spares_wanted    2

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc give_up {text} {
    puts "FAIL $text"
    puts "B0 SITE CHECK FAILED: $text"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
              {*}[lsort [glob -nocomplain $::env(B0_VIEWS)/*.lef]]]
set missing {}
foreach file [list {*}$lefs $::env(B0_DEF) $::env(B0_SPEF) $::env(B0_SDC) {*}$::env(B0_LIBS)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { give_up "missing inputs [join $missing {, }]" }

foreach lef $lefs {
    read_lef $lef
}
read_def $::env(B0_DEF)
if {[info exists ::env(B0_EDIT)]} {
    source $::env(B0_EDIT)
}
foreach lib $::env(B0_LIBS) {
    read_liberty $lib
}
read_spef $::env(B0_SPEF)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Nets and registers that the changes use
# ------------------------------------------------------------------------------

set nets {u_control.u_fetch.alloc_grant u_regs.status_w1c_strobe u_regs.status_read_select}
foreach name $nets {
    set net [$block findNet $name]
    verdict [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}] "net $name kept and connected"
}

set registers {}
foreach pattern {u_control.u_fetch.outstanding_count* u_control.u_scheduler.retire_size_pulse*
                 u_control.u_scheduler.retire_edge_pulse* u_regs.status*} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
            lappend found $inst
        }
    }
    verdict [expr {[llength $found] > 0}] "$pattern: [llength $found] registers"
    dict set registers $pattern $found
}
set count_bits [llength [dict get $registers u_control.u_fetch.outstanding_count*]]
verdict [expr {$count_bits == 4}] "outstanding count has $count_bits of 4 bits"

# ------------------------------------------------------------------------------
# Slack on the paths that the changes touch
# ------------------------------------------------------------------------------

# The first change gates the grant with bit 3 of the outstanding count, and
# the second adds the UNCHECKED bit to bit 4 of the read data, behind the
# STATUS read select.
proc worst_path {label bar args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        verdict 0 "no timed path for the $label"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "B0 sites: %s, worst path %s to %s" $label \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    verdict [expr {$slack >= $bar}] [format "%s slack %.3f ns, at least %.1f ns" $label $slack $bar]
}

set count_pins [get_pins -quiet -of_objects [get_cells -quiet {u_control.u_fetch.outstanding_count?3?*}] -filter "direction == output"]
if {[llength $count_pins] != 1} { give_up "[llength $count_pins] output pins on bit 3 of the outstanding count" }

worst_path "grant" $grant_slack_min -through [get_nets u_control.u_fetch.alloc_grant]
worst_path "count bit" $count_slack_min -from $count_pins
worst_path "STATUS read select" $status_slack_min -through [get_nets u_regs.status_read_select]
set bit_pins [get_pins -quiet -of_objects [get_cells -quiet {u_regs.reg_rdata?4?*}] -filter "direction == input && name == D"]
if {[llength $bit_pins] != 1} { give_up "[llength $bit_pins] data pins on bit 4 of the read data" }
worst_path "read data bit 4" $status_slack_min -to $bit_pins

# ------------------------------------------------------------------------------
# Spare groups beside both sites
# ------------------------------------------------------------------------------

proc mid {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group [mid [$inst getBBox]]
    }
}
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
foreach {site pattern} {allocator u_control.u_fetch.outstanding_count* "register file" u_regs.status*} {
    set points {}
    foreach inst [dict get $registers $pattern] {
        lappend points [mid [$inst getBBox]]
    }
    if {![llength $points]} continue
    lassign [centre $points] x y
    set near {}
    dict for {group members} $groups {
        lassign [centre $members] gx gy
        set distance [expr {hypot($gx - $x, $gy - $y) / $dbu}]
        if {$distance <= $spare_reach} { lappend near [format "%s at %.0f um" $group $distance] }
    }
    verdict [expr {[llength $near] >= $spares_wanted}] \
        [format "%d spare groups within %.0f um of the %s at (%.0f, %.0f): %s" [llength $near] $spare_reach \
            $site [expr {$x / $dbu}] [expr {$y / $dbu}] [join [lrange $near 0 3] {, }]]
}

puts [expr {$failures ? "B0 SITE CHECK FAILED: $failures findings" : "B0 SITE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
