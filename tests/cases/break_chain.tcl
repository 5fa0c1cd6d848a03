# ==============================================================================
# break_chain.tcl      Netlist with one scan chain cut in the middle
# ==============================================================================

# The flop halfway along the chain gets its scan input tied low, so the
# stream never passes it.

lassign $argv source target chain

set file [open $source]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Drivers of every net
# ------------------------------------------------------------------------------
set drivers {}
set statements {}
foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(.+?)\s*$} $statement -> left right]} {
        dict set drivers $left [list assign $right]
        continue
    }
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    dict set statements $name [list $cell $pins $statement]
    foreach output {QN Y} {
        if {[dict exists $pins $output]} { dict set drivers [dict get $pins $output] [list $name $output] }
    }
}

# ------------------------------------------------------------------------------
# Walk back from the scan output
# ------------------------------------------------------------------------------
set net "scan_out\[$chain\]"
set flops {}
while {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] name pin
    if {$name eq "assign"} {
        set net $pin
        continue
    }
    lassign [dict get $statements $name] cell pins
    if {[string match SDFH* $cell]} {
        lappend flops $name
        set net [dict get $pins SI]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        set net [dict get $pins A]
    } else {
        break
    }
}
if {[llength $flops] < 3} {
    puts stderr "chain $chain has only [llength $flops] flops"
    exit 1
}

set victim [lindex $flops [expr {[llength $flops] / 2}]]
set statement [lindex [dict get $statements $victim] 2]
set broken [regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)}]
set index [string first $statement $text]
set text [string replace $text $index [expr {$index + [string length $statement] - 1}] $broken]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "chain $chain of [llength $flops] flops cut at $victim"
