# ==============================================================================
# stitch.tcl           Scan chains stitched by location
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 7_gplace

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

set flops {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk apb_clk}} {
        error "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
}

set chains {}
set core [lsort -real -index 1 [dict get $flops clk]]
set share [expr {int(ceil(double([llength $core]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [serpentine [lrange $core [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]]
}
dict set chains $apb_chain [serpentine [dict get $flops apb_clk]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the shifted data.
set ties {}
puts "Scan chains"
dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] "[$flop getName].scan_out"]
            $output connect $previous
        }
    }

    set port [[block] findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne "NULL"} {
        lappend ties [$port getNet]
        $port disconnect
    }
    $port connect $previous
    puts [format "  chain %d  %-7s %5d flops" $chain [expr {$chain == $apb_chain ? "apb_clk" : "clk"}] [llength $order]]
}

# The RTL ties scan_out low; a tie cell left with no load goes.
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}

save_stage 8_stitch
