# ==============================================================================
# scan.tcl             Option flops stitched beside their entries
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 3_clock

set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops $inst
    }
}

# The next flop's scan input on a chain, through buffers and inverters
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [next_scan_input [[$inst getFirstOutput] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc distance {first second} {
    expr {abs([microns [[$first getBBox] xCenter]] - [microns [[$second getBBox] xCenter]]) +
          abs([microns [[$first getBBox] yCenter]] - [microns [[$second getBBox] yCenter]])}
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# Each option flop follows the nearest chained flop on its own clock leaf,
# one of its entry's stored index flops, so the shift from one to the next
# sees no skew. It also takes that flop's branch of the scan enable tree.
set inserted {}
foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set before ""
    set gap 1e9
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || $other in $flops || ![string match SDFH* [[$other getMaster] getName]]} continue
        set reach [distance $inst $other]
        if {$reach < $gap} { set gap $reach; set before $other }
    }
    if {$before eq ""} { error "[$inst getName] shares its clock net with no chained flop" }

    set after_pin [next_scan_input [[$before findITerm QN] getNet]]
    set shift_net [$after_pin getNet]
    $after_pin disconnect
    [$inst findITerm SI] connect $shift_net
    $after_pin connect [[$inst findITerm QN] getNet]

    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$before findITerm SE] getNet]
    lappend inserted [list [$inst getName] [$before getName] $gap]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set length 0
    set pin [next_scan_input [[[block] findBTerm "scan_in\[$chain\]"] getNet]]
    while {$pin ne ""} {
        incr length
        set pin [next_scan_input [[[$pin getInst] findITerm QN] getNet]]
    }
    dict set lengths $chain $length
}

set reports $build_dir/reports
file mkdir $reports
set file [open $reports/eco_scan.rpt w]
puts $file [format "%-40s %-44s %7s" flop "after" "um"]
foreach line $inserted { puts $file [format "%-40s %-44s %7.1f" {*}$line] }
close $file

puts "Scan chains"
set core_lengths {}
dict for {chain length} $lengths {
    puts [format "  chain %d  %-7s %5d flops" $chain [expr {$chain == $apb_chain ? "apb_clk" : "clk"}] $length]
    if {$chain != $apb_chain} { lappend core_lengths $length }
}
if {[tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
    error "core chains are unbalanced: $core_lengths"
}

save_stage 4_scan
