# ==============================================================================
# shrink_core.tcl      Bad routed DEF: top third of the rows removed
# ==============================================================================

# tclsh shrink_core.tcl ROUTED.def SHRUNK.def
lassign $argv source target

set in [open $source]
set rows {}
while {[gets $in line] >= 0} {
    if {[regexp {^ROW \S+ \S+ \S+ (\d+) } $line -> y]} { lappend rows $y }
}
close $in
if {![llength $rows]} {
    puts stderr "no rows in $source"
    exit 1
}
set rows [lsort -integer $rows]
set cut [lindex $rows [expr {[llength $rows] * 2 / 3}]]

set in [open $source]
set out [open $target w]
set count 0
while {[gets $in line] >= 0} {
    if {[regexp {^ROW \S+ \S+ \S+ (\d+) } $line -> y] && $y >= $cut} {
        incr count
        continue
    }
    puts $out $line
}
close $in
close $out
puts "removed $count rows from y [expr {$cut / 1000.0}] um up"
