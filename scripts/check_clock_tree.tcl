# ------------------------------------------------------------------------------
# check_clock_tree.tcl : routed clock insertion delay and skew
# ------------------------------------------------------------------------------

set insertion_min 2.6
set insertion_max 3.2
set skew_max      0.6
set listed        10
set cap_tolerance 0.01

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc give_up {text} {
    puts "FAIL $text"
    puts "CLOCK TREE CHECK FAILED: $text"
    exit 1
}
proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
proc spit {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
              {*}[lsort [glob -nocomplain $::env(CLOCK_VIEWS)/*.lef]]]
set def_file  $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set missing {}
foreach file [list {*}$lefs $def_file {*}$::env(CLOCK_LIBS) $spef_file $::env(CLOCK_SDC)] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $lefs] < 3} { lappend missing "$::env(CLOCK_VIEWS)/*.lef" }
if {[llength $missing]} { give_up "missing inputs [join $missing {, }]" }

# ------------------------------------------------------------------------------
# Net capacitances of the SPEF
# ------------------------------------------------------------------------------

set spef [slurp $spef_file]
set body [string first "\n*D_NET " $spef]
if {$body < 0} { give_up "$spef_file holds no net" }
set head [string range $spef 0 $body]

if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $head -> unit_value unit_name]} {
    give_up "$spef_file has no capacitance unit of PF or FF"
}
set cap_scale [expr {$unit_value * ($unit_name eq "FF" ? 0.001 : 1.0)}]

set names {}
set spelled {}
set uses {}
foreach {line key raw} [regexp -all -inline -line {^(\*\d+)\s+(\S+)\s*$} $head] {
    set name [string map {\\ ""} $raw]
    dict set names $key $name
    dict set spelled $key $raw
    dict lappend uses $name $key
}
set spef_caps {}
set net_keys {}
foreach {line key cap} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} [string range $spef $body end]] {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
    dict set spef_caps $name [expr {$cap * $cap_scale}]
    dict set net_keys $key 1
}

# The router names each trunk net after the buffer that drives it. OpenSTA
# reads a SPEF node name:index as a pin whenever an instance of that name
# exists, and then drops the net's whole RC network with a warning only. Those
# nets are renamed in copies of the DEF and SPEF, which are read instead.
set renamed {}
dict for {name keys} $uses {
    if {[llength $keys] < 2} continue
    foreach key $keys {
        if {[dict exists $net_keys $key]} { dict set renamed $name $key }
    }
}
if {[dict size $renamed]} {
    set def [slurp $def_file]
    dict for {name key} $renamed {
        set raw [dict get $spelled $key]
        set head [string map [list "\n$key $raw\n" "\n$key ${raw}_net\n"] $head]
        set count 0
        set from 0
        while {[set at [string first "- $name ( " $def $from]] >= 0} {
            set line_start [expr {[string last "\n" $def $at] + 1}]
            if {[string trim [string range $def $line_start $at-1]] eq ""} {
                set def [string replace $def $at [expr {$at + [string length "- $name"] - 1}] "- ${name}_net"]
                incr count
            }
            set from [expr {$at + 1}]
        }
        if {$count != 1} { give_up "net $name found $count times in the DEF" }
        dict set spef_caps ${name}_net [dict get $spef_caps $name]
    }
    file mkdir $::env(CLOCK_SCRATCH)
    set def_file  $::env(CLOCK_SCRATCH)/clock_check.def
    set spef_file $::env(CLOCK_SCRATCH)/clock_check.spef
    spit $def_file $def
    spit $spef_file $head[string range $spef [expr {$body + 1}] end]
    unset def
    puts "Clock tree: [join [dict keys $renamed] {, }] renamed in the copies read, because instances share their names"
}
unset spef head

# ------------------------------------------------------------------------------
# Layout, views and constraints
# ------------------------------------------------------------------------------

foreach lef $lefs {
    read_lef $lef
}
read_def $def_file
if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_spef $spef_file

# The clocks are propagated after the constraints are read, so the port
# budgets stay on the bare clock edge. No clock arrival depends on them, and
# referring them to a register would cost one more timing update.
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set untimed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![get_property [get_cells [$inst getName]] is_memory]} {
        lappend untimed_macros [$inst getName]
    }
}
verdict [expr {![llength $untimed_macros]}] "macros with a timing view [join $untimed_macros {, }]"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# A clock gate is left out even if its model makes it a register, because the
# flops behind it are the sinks.
set sinks [dict create clk {} hclk {}]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set kind [expr {[get_property $cell is_memory] ? "macro" : "flop"}]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    foreach clock $clocks {
        dict lappend sinks [get_name $clock] [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
    }
}
verdict [expr {![llength $unclocked]}] \
    "[llength $unclocked] register clock pins without a clock [join [lrange $unclocked 0 9] {, }]"

# ------------------------------------------------------------------------------
# Parasitics of the clock nets
# ------------------------------------------------------------------------------

# The nets are followed from every sink back to the port, through the input
# of each buffer, inverter and clock gate.
set clock_nets {}
dict for {clock entries} $sinks {
    foreach entry $entries {
        set net [get_nets -of_objects [get_pins [lindex $entry 2]]]
        while {[llength $net] && ![dict exists $clock_nets [get_full_name $net]]} {
            dict set clock_nets [get_full_name $net] $net
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set net {}
            if {[llength $driver] != 1} continue
            set cell [get_full_name [get_cells -of_objects $driver]]
            foreach port {CLK A} {
                set input [get_pins -quiet $cell/$port]
                if {[llength $input]} {
                    set net [get_nets -quiet -of_objects $input]
                    break
                }
            }
        }
    }
}

set cap_faults {}
dict for {name net} $clock_nets {
    set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
    if {![dict exists $spef_caps $name]} {
        lappend cap_faults "$name not in the SPEF"
    } elseif {abs($wire - [dict get $spef_caps $name]) > $cap_tolerance * [dict get $spef_caps $name] + 1e-4} {
        lappend cap_faults [format "%s %.4f pF read, %.4f pF in the SPEF" $name $wire [dict get $spef_caps $name]]
    }
}
verdict [expr {![llength $cap_faults]}] \
    "[expr {[dict size $clock_nets] - [llength $cap_faults]}] of [dict size $clock_nets] clock nets carry their SPEF capacitance [join [lrange $cap_faults 0 4] {, }]"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Arrivals are late rises at the slow corner with the derates of the
# constraints, from the clock edge at the port.
foreach clock {clk hclk} {
    set entries [lsort -real -index 0 [dict get $sinks $clock]]
    if {![llength $entries]} {
        verdict 0 "$clock reaches no flop or macro clock pin"
        continue
    }
    set flops  [llength [lsearch -all -index 1 $entries flop]]
    set macros [llength [lsearch -all -index 1 $entries macro]]
    set arrivals [lmap entry $entries { lindex $entry 0 }]
    set low  [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]

    puts [format "Clock tree: %-4s %6d flop pins, %2d macro pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $flops $macros $low $high $mean $skew]
    puts "Earliest sinks of $clock:"
    foreach entry [lrange $entries 0 [expr {$listed - 1}]] {
        puts [format "    %7.3f ns  %-5s %s" {*}$entry]
    }
    puts "Latest sinks of $clock:"
    foreach entry [lreverse [lrange $entries end-[expr {$listed - 1}] end]] {
        puts [format "    %7.3f ns  %-5s %s" {*}$entry]
    }

    if {$clock eq "clk"} {
        verdict [expr {$low >= $insertion_min && $high <= $insertion_max}] [format \
            "clk insertion %.3f to %.3f ns, window %.1f to %.1f ns" $low $high $insertion_min $insertion_max]
        verdict [expr {$skew <= $skew_max}] [format "clk skew %.3f ns, at most %.1f ns" $skew $skew_max]
    }
}

puts [expr {$failures ? "CLOCK TREE CHECK FAILED: $failures findings" : "CLOCK TREE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
