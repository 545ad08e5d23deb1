# ------------------------------------------------------------------------------
# b0_slack_bad.tcl : respin sites behind slow delay chains
# ------------------------------------------------------------------------------

# Six delay cells go between the driver and the loads of the grant, the
# count bit, the STATUS read select and bit 4 of the read data, which takes
# several nanoseconds from
# each path.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

proc delay_chain {block master net tag} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set from $net
    foreach stage {0 1 2 3 4 5} {
        set inst [odb::dbInst_create $block $master bad_delay_${tag}_$stage]
        [$inst findITerm A] connect $from
        set from [odb::dbNet_create $block bad_delay_${tag}_net_$stage]
        [$inst findITerm X] connect $from
    }
    foreach iterm $loads {
        $iterm connect $from
    }
}

delay_chain $block $delay_master [$block findNet u_control.u_fetch.alloc_grant] grant
delay_chain $block $delay_master [$block findNet u_regs.status_read_select] status
foreach inst [$block getInsts] {
    if {[string match {u_control.u_fetch.outstanding_count*3*} [$inst getName]]} {
        delay_chain $block $delay_master [[$inst findITerm Q] getNet] count
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.reg_rdata\\?\[4\\?\]} [$inst getName]]} {
        delay_chain $block $delay_master [[$inst findITerm D] getNet] data
    }
}
