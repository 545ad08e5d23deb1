# ------------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The scan twin of sky130_fd_sc_hd__dfrtp_1 is sky130_fd_sc_hd__sdfrtp_1.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+_\d+)$} [$master getName] -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "[$inst getName]: [$master getName] has no scan twin"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flip-flops swapped for scan flip-flops"
