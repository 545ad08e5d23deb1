# ------------------------------------------------------------------------------
# power_estimate.tcl : workload power of a placed or clocked layout
# ------------------------------------------------------------------------------

# The activity is that of a sign-off run's workload on its own netlist, so
# pins that the layout under study shares with it by name take its figures.
# Clock tree cells that the run did not have take the activity of the clock
# net that feeds them: the clock's own beyond a plain buffer or inverter, and
# the gate's output where the cell is a copy of a gate. Wires are estimated
# from the placement, as the flow does, so only the change between two
# estimates is read, never the figure itself against a routed one.
set run      $::env(POWER_RUN)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $run/power/macro*.lib]] {
    read_liberty $lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(POWER_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(POWER_DEF)

source $run/power/ports.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

namespace eval ::so {}
source $run/activity/activity.tcl

set period_ns $::env(POWER_PERIOD_NS)
set clock_toggles [expr {2.0e9 / $period_ns}]

# Unannotated clock cells, from the root down: each input pin on a clock net
# takes the activity of the net's driver output.
proc pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
}

proc pin_activity {name} {
    if {[info exists ::so::activity($name)]} {
        return $::so::activity($name)
    }
    return ""
}

# Gates by the name that their copies carry
set ::gates [dict create]
foreach name [array names ::so::activity "*.GCLK"] {
    set gate [string range $name 0 end-5]
    dict set ::gates [regsub -all {[^A-Za-z0-9]+} $gate _] $gate
}

set block [ord::get_db_block]
set filled 0
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
set clk_port_activity [list $clock_toggles 0.5]
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set left {}
    foreach net $pending {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set activity $clk_port_activity
        } else {
            set name [pin_name $driver]
            set activity [pin_activity $name]
        }
        if {$activity eq ""} {
            lappend left $net
            continue
        }
        foreach iterm [$net getITerms] {
            set name [pin_name $iterm]
            if {[pin_activity $name] ne ""} continue
            set ::so::activity($name) $activity
            incr filled
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {clkbuf|clkinv|clkdly|__buf_|__inv_} $master]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                set duty [lindex $activity 1]
                if {[regexp {inv} $master]} { set duty [expr {1.0 - $duty}] }
                set ::so::activity([pin_name $output]) [list [lindex $activity 0] $duty]
            } elseif {[regexp {sdlclkp} $master] && [regexp {^clock_gate_copy_\d+_(.*)$} [$inst getName] -> original]} {
                if {![dict exists $::gates $original]} {
                    error "gate copy [$inst getName] has no original with activity"
                }
                set gate [dict get $::gates $original]
                foreach pin {GCLK GATE SCE} {
                    set ::so::activity([$inst getName].$pin) [pin_activity $gate.$pin]
                }
            }
        }
    }
    set pending $left
}
if {[llength $pending]} {
    error "[llength $pending] clock nets have no driver activity, the first [[lindex $pending 0] getName]"
}
puts "Activity: $filled clock pins taken from their driver"

foreach object [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $object {*}$::so::activity($name) }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The clock network is every cell of the trees and every clock gate, as the
# tree script names them. No clock is defined, so that a stopped clock counts.
proc clock_kind {name cell} {
    if {[regexp {^clock_gate_copy_} $name]} {
        return "gate_copy"
    }
    if {[regexp {sdlclkp} $cell]} {
        return "gate"
    }
    if {[regexp {^clk_branch((?:_[0-9]+)+)$} $name -> indices]} {
        return "clk_branch_level[regexp -all {_} $indices]"
    }
    return [regsub -all {_[0-9]+} $name {}]
}

set groups [dict create clock 0.0 macro 0.0 sequential 0.0 combinational 0.0]
set kinds_count [dict create]
set kinds_power [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[regexp {^(clk|hclk)_} $name] || [regexp {sdlclkp} $cell]} {
        set group clock
        set kind [clock_kind $name $cell]
        set key "$kind [regsub {sky130_fd_sc_hd__} $cell {}]"
        dict incr kinds_count $key
        if {![dict exists $kinds_power $key]} { dict set kinds_power $key 0.0 }
        dict set kinds_power $key [expr {[dict get $kinds_power $key] + $power}]
    } elseif {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"} {
        set group macro
    } elseif {[regexp {__(s?e?df|dl)} $cell]} {
        set group sequential
    } else {
        set group combinational
    }
    dict set groups $group [expr {[dict get $groups $group] + $power}]
}
foreach key [lsort [dict keys $kinds_power]] {
    puts [format "CLOCK %-28s %-18s %5d %7.3f mW" {*}$key [dict get $kinds_count $key] [expr {[dict get $kinds_power $key] * 1e3}]]
}
set total [tcl::mathop::+ {*}[dict values $groups]]
dict for {group power} $groups {
    puts [format "ESTIMATE %-14s %8.2f mW" $group [expr {$power * 1e3}]]
}
puts [format "ESTIMATE %-14s %8.2f mW from the views, without the SRAM allowance" total [expr {$total * 1e3}]]
