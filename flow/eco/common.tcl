# ==============================================================================
# common.tcl           Procedures shared by the ECO stages
# ==============================================================================

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc find_insts {names} {
    set insts {}
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} { lappend insts $inst }
    }
    return $insts
}

# Cells of the fan-in cones of the given registers, up to registers, macros
# and ports, as a dict by name
proc fan_in_cones {registers} {
    set cone {}
    set pending {}
    foreach inst [find_insts $registers] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { lappend pending [$iterm getNet] }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pending [$input getNet] }
            }
        }
    }
    return $cone
}

# Cells that the repair may change: the new cells, the old gates between
# them and the changed registers, and the merge unit's gates that drive
# them. The cones reach further back into shared trees (the core reset,
# the port decode), whose change would reach paths far from the patch.
proc patch_cells {new_cells registers} {
    set cone [fan_in_cones $registers]
    set free {}
    set pending {}
    foreach inst $new_cells {
        dict set free [$inst getName] $inst
        lappend pending $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set other [$driver getInst]
                if {[$driver isOutputSignal] && [string match u_merge.* [$other getName]] && [dict exists $cone [$other getName]]} {
                    dict set free [$other getName] $other
                }
            }
        }
    }
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set other [$load getInst]
                if {![$load isInputSignal] || ![dict exists $cone [$other getName]] || [dict exists $free [$other getName]]} continue
                dict set free [$other getName] $other
                lappend pending $other
            }
        }
    }
    return $free
}

# Fillers within the margin (um) of the given cells go. Each is returned
# with its master and place, so that it can come back.
proc clear_fillers {insts margin} {
    set reach [expr {round($margin * [[block] getDbUnitsPerMicron])}]
    set spans {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] \
                            [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
    }
    set cleared {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach span $spans {
            lassign $span lx ux ly uy
            if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
                lappend cleared [list [$inst getName] [$inst getMaster] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $cleared
}

# Fillers come back where no cell now stands, and new fillers close the
# gaps left. Returns the count that came back.
proc restore_fillers {cleared} {
    set taken {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $cleared {
        lassign $filler name master orient lx ly ux
        set free 1
        if {[dict exists $taken $ly]} {
            foreach span [dict get $taken $ly] {
                if {$lx < [lindex $span 1] && [lindex $span 0] < $ux} { set free 0; break }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation $lx $ly
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix ECO_FILLER_ $::filler_cells
    return $restored
}

# Every placed cell but the given ones is locked; returns those locked.
proc lock_others {free} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
