# ------------------------------------------------------------------------------
# equiv_netlist.tcl : netlist of a layout for the equivalence checker
# ------------------------------------------------------------------------------

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# The scan outputs are not in the RTL's function, so their ports go. Their
# chains stay, and the scan enable is held off in the comparison.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------

# The clock tree copies a gate once for each leaf cluster of its registers.
# With EQUIV_MERGE_GATE_COPIES set, every copy hands its loads back to the
# gate it was made from and goes, so that the checker meets one gate for each
# enable of the RTL. Copy N of gate G is named clock_gate_copy_N_G, with every
# run of other characters in G written as one underscore.
if {[info exists ::env(EQUIV_MERGE_GATE_COPIES)] && $::env(EQUIV_MERGE_GATE_COPIES)} {
    set gates {}
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_LEAF_CELL)} {
            continue
        }
        if {[regexp {^clock_gate_copy_[0-9]+_(.*)$} [$inst getName] all key]} {
            lappend copies [list $inst $key]
        } else {
            dict set gates [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] $inst
        }
    }

    set merged 0
    foreach entry $copies {
        lassign $entry copy key
        if {![dict exists $gates $key]} {
            puts "equiv_netlist: no gate $key for [$copy getName]"
            exit 1
        }
        set target [[[dict get $gates $key] findITerm GCLK] getNet]
        set net [[$copy findITerm GCLK] getNet]
        $copy setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $copy} {
                continue
            }
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $target
            $inst setDoNotTouch $dont_touch
        }
        foreach iterm [$copy getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $copy
        incr merged
    }
    puts "equiv_netlist: [llength $copies] gate copies, $merged merged into [dict size $gates] gates"
}

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(EQUIV_NETLIST)
