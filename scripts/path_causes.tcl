# ------------------------------------------------------------------------------
# path_causes.tcl : failing setup endpoints by unit and cause
# ------------------------------------------------------------------------------

# Each failing endpoint's worst path is put down to one cause. A macro pin at
# either end comes first. Otherwise each stage (a cell and the net it drives)
# is charged to fanout when it drives 16 pins or more, to wire when its net
# reaches a cell over 300 um away, and to depth otherwise; the cause is fanout
# or wire where that share exceeds a third of the path, and else depth.
set share_limit  0.33
set hop_limit    300.0
set fanout_limit 16
set slack_limit  [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
              {*}[lsort [glob -nocomplain $::env(PATHS_VIEWS)/*.lef]]]
set missing {}
foreach file [list {*}$lefs $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_SDC) {*}$::env(PATHS_LIBS)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    puts "PATH CAUSES: missing inputs [join $missing {, }]"
    exit 1
}

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Unit of an instance: its first level, with lanes, banks and cameras folded.
proc unit_of {name} {
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && $unit in {u_datapath u_control}} {
        set unit $unit.[lindex $parts 1]
    }
    regsub -all {\[[0-9]+\]} $unit {} unit
    regsub -all {_[0-9]+$} $unit {} unit
    return $unit
}

proc instance_of {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    return [sta::sta_to_db_inst $inst]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_macro {pin} {
    set inst [instance_of $pin]
    expr {$inst ne "" && [[$inst getMaster] isBlock]}
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
puts [format "PATH CAUSES: %d endpoints with setup slack below %.3f ns" [llength $ends] $slack_limit]
if {![llength $ends]} {
    puts "PATH CAUSES: nothing to sort"
    exit 0
}

set table [dict create]
set worst_path [dict create]
foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]

    # walk the path: a stage runs from a cell's output to the next output
    set cells 0
    set length 0.0
    set fanout 0
    set cost [dict create depth 0.0 wire 0.0 fanout 0.0]
    set stage_start [get_property [lindex $points 0] arrival]
    set stage_cause depth
    set last_place ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [instance_of $pin]
        set place [expr {$inst ne "" ? [centre $inst] : ""}]
        if {$place ne "" && $last_place ne ""} {
            set hop [expr {(abs([lindex $place 0] - [lindex $last_place 0]) \
                + abs([lindex $place 1] - [lindex $last_place 1])) / $dbu}]
            set length [expr {$length + $hop}]
            if {$hop > $hop_limit && $stage_cause eq "depth"} { set stage_cause wire }
        }
        if {$place ne ""} { set last_place $place }
        if {[sta::pin_direction $pin] ne "input" && $point ne [lindex $points 0]} {
            dict set cost $stage_cause [expr {[dict get $cost $stage_cause] + $arrival - $stage_start}]
            set stage_start $arrival
            set stage_cause depth
        }
        if {[sta::pin_direction $pin] ne "input"} {
            incr cells
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                set loads [llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]]
                set fanout [expr {max($fanout, $loads)}]
                if {$loads >= $fanout_limit} { set stage_cause fanout }
            }
        }
    }
    set end_arrival [get_property [lindex $points end] arrival]
    dict set cost $stage_cause [expr {[dict get $cost $stage_cause] + $end_arrival - $stage_start}]
    set data [expr {$end_arrival - [get_property [lindex $points 0] arrival]}]
    set share [expr {$data > 0 ? [dict get $cost wire] / $data : 0.0}]

    if {[is_macro $start_pin] || [is_macro $end_pin]} {
        set cause macro
    } elseif {[dict get $cost fanout] >= [dict get $cost wire] && [dict get $cost fanout] > $share_limit * $data} {
        set cause fanout
    } elseif {[dict get $cost wire] > $share_limit * $data} {
        set cause wire
    } else {
        set cause depth
    }

    set end_name [get_full_name $end_pin]
    set unit [unit_of $end_name]
    dict update table $unit entry {
        dict incr entry $cause
        dict incr entry count
        if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set worst_path $unit [list $slack [get_full_name $start_pin] $end_name $cause $cells \
                [format %.2f $share] [format %.0f $length] $fanout]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-26s %6s %8s %6s %6s %6s %6s" unit count worst depth wire fanout macro]
set units [lsort -command {apply {{a b} {
    expr {[dict get $::table $a worst] < [dict get $::table $b worst] ? -1 : 1}
}}} [dict keys $table]]
foreach unit $units {
    set entry [dict get $table $unit]
    set counts {}
    foreach cause {depth wire fanout macro} {
        lappend counts [expr {[dict exists $entry $cause] ? [dict get $entry $cause] : 0}]
    }
    puts [format "%-26s %6d %8.3f %6d %6d %6d %6d" $unit [dict get $entry count] [dict get $entry worst] {*}$counts]
}
puts ""
puts "worst path of each unit: slack, start, end, cause, cells, wire share, length um, largest fanout"
foreach unit $units {
    puts "$unit: [dict get $worst_path $unit]"
}

# ------------------------------------------------------------------------------
# Named paths
# ------------------------------------------------------------------------------

# The respin sites, the ports and the crossings, each by its worst path.
proc named {label args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-22s no timed path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-22s %8.3f  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set core_inputs  [get_ports {tap_* rd_credit rd_rsp_*}]
set core_outputs [get_ports {rd_req_* irq}]
set bus_inputs   [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs  [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

puts ""
puts "named paths: slack ns, start, end"
named "grant" -through [get_nets u_control.u_fetch.alloc_grant]
named "into the count" -to [get_pins -of_objects [get_cells {u_control.u_fetch.outstanding_count*}] -filter "direction == input && name =~ D"]
named "from the count bit" -from [get_pins -of_objects [get_cells {u_control.u_fetch.outstanding_count?3?*}] -filter "direction == output"]
named "STATUS read select" -through [get_nets u_regs.status_read_select]
named "core inputs" -from $core_inputs
named "core outputs" -to $core_outputs
named "bus inputs" -from $bus_inputs
named "bus outputs" -to $bus_outputs
named "hclk to clk" -from [get_clocks hclk] -to [get_clocks clk]
named "clk to hclk" -from [get_clocks clk] -to [get_clocks hclk]
