# ==============================================================================
# chains.tcl           Scan links of the closed block
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_libraries
read_db $::env(LIR_ECO_START)

# The flop or port that feeds a net, through the buffers and inverter pairs
# that repair put on the chains
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop [$driver getName] $inverted] }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    error "no flop or port drives scan net [$net getName]"
}

set links {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend links [list SI [$inst getName] {*}[scan_source [[$inst findITerm SI] getNet]]]
}
foreach bterm [[block] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    lappend links [list port [$bterm getName] {*}[scan_source [$bterm getNet]]]
}

# An odd count of inverters would need a gate in the new netlist.
foreach link $links {
    if {[lindex $link 4]} { error "scan link [lindex $link 1] is inverted" }
}

file mkdir $build_dir
set file [open $build_dir/chains.txt w]
foreach link $links { puts $file $link }
close $file
puts "[llength $links] scan links of [file tail $::env(LIR_ECO_START)]"

# Spare flops on the chains, which no synthesized netlist holds, with the
# tie cell of their data pin and the port of their clock
set chained {}
foreach link $links {
    if {[lindex $link 0] eq "SI"} { dict set chained [lindex $link 1] 1 }
}
set spares {}
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![dict exists $chained [$inst getName]]} continue
    set low [[$inst findITerm D] getNet]
    set tie ""
    foreach iterm [$low getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} { error "spare flop [$inst getName] has no tie cell on its data pin" }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "spare flop [$inst getName] has no clock port" }
    lappend spares [list [$inst getName] [[$inst getMaster] getName] [$tie getName] [[$tie getMaster] getName] [$low getName] $clock]
}
set file [open $build_dir/spare_flops.txt w]
foreach spare $spares { puts $file $spare }
close $file
puts "[llength $spares] spare flops on the chains"
