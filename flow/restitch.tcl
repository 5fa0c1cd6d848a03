# ==============================================================================
# restitch.tcl         Scan chains ordered again on the built clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Chain walk
# ------------------------------------------------------------------------------
# The flops of a chain in order, from its scan input port through any
# buffers and inverter pairs that repair put in.
proc chain_flops {chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} { lappend nets $output }
                }
            }
        }
        if {$next eq ""} break
        if {[llength $flops] > 10000} { error "chain $chain does not end" }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Flops that share a clock leaf net see almost no skew between them, so a
# chain visits each leaf's flops together, nearest first, and moves between
# leaves in the serpentine order of their middles. The hops between leaves
# are the only ones that can need hold buffers.
proc leaf_order {flops} {
    set leaves {}
    foreach flop $flops {
        set box [$flop getBBox]
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
            [list $flop [microns [$box xCenter]] [microns [$box yCenter]]]
    }
    set middles {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        lappend middles [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    set order {}
    set last_x ""
    foreach leaf [serpentine $middles] {
        set members [dict get $leaves $leaf]
        while {[llength $members]} {
            set best 0
            if {$last_x ne ""} {
                set distance 1e9
                set index 0
                foreach member $members {
                    set gap [expr {abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
                    if {$gap < $distance} { set distance $gap; set best $index }
                    incr index
                }
            }
            lassign [lindex $members $best] flop last_x last_y
            lappend order $flop
            set members [lreplace $members $best $best]
        }
    }
    return $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Each chain keeps its flops and its ports. The net that reached the first
# flop's scan input reaches the new first one, and the scan output port's
# driver takes the new last flop's output. Buffers that served the old links alone
# go.
proc restitch_chains {} {
    set moved 0
    for {set chain 0} {$chain <= $::core_chains} {incr chain} {
        set flops [chain_flops $chain]
        set first_net [[[lindex $flops 0] findITerm SI] getNet]
        set order [leaf_order $flops]

        set before 0
        set after 0
        set previous ""
        foreach flop $flops {
            if {$previous ne ""} { incr before [leaf_changes $previous $flop] }
            set previous $flop
        }
        set previous ""
        foreach flop $order {
            if {$previous ne ""} { incr after [leaf_changes $previous $flop] }
            set previous $flop
        }

        foreach flop $flops { [$flop findITerm SI] disconnect }
        set net $first_net
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[$flop getName].scan_out"]
                $output connect $net
            }
        }

        # The scan output port keeps its driver, now fed by the last flop.
        set port [[block] findBTerm "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [lsearch -exact $flops $driver] >= 0} {
            $port disconnect
            $port connect $net
        } else {
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
            $driver setDoNotTouch $held
        }
        incr moved [llength $flops]
        puts [format "  chain %d  %5d flops, clock leaf changes %4d before, %4d after" $chain [llength $flops] $before $after]
    }
    remove_idle_buffers
    puts "  $moved flops stitched again"
}

proc leaf_changes {from to} {
    expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}
}

# Buffers and inverters whose outputs reach nothing
proc remove_idle_buffers {} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[block] getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
            if {[$output getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
    puts "  $removed buffers of old links removed"
}
