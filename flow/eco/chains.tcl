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
