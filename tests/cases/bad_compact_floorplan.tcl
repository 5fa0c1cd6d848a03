# ==============================================================================
# bad_compact_floorplan.tcl  Bad placements of the derivative's plan
# ==============================================================================

# tclsh bad_compact_floorplan.tcl PLACED.def FOLDER
# Writes the grade's bad placements and one with the spare groups of
# channel A stacked at the channel's north end, as the grade built them.
lassign $argv source folder
exec tclsh [file join [file dirname [info script]] bad_grade_floorplan.tcl] $source $folder

set in [open $source]
set lines [split [read $in] \n]
close $in

# Lowest and highest y of each group of channel A
set component {^(\s*- spare_(A[0-9]+)_\S+ \S+ \+ (?:PLACED|LOCKED|FIXED) \( )(\S+) (\S+)( \) .*)$}
set low {}
set high {}
foreach line $lines {
    if {![regexp $component $line -> head group x y tail]} continue
    dict set low $group [expr {[dict exists $low $group] ? min([dict get $low $group], $y) : $y}]
    dict set high $group [expr {[dict exists $high $group] ? max([dict get $high $group], $y) : $y}]
}
if {[dict size $low] != 3} {
    puts stderr "$source: [dict size $low] spare groups in channel A, where three are meant"
    exit 1
}

# A1 and A2 go above A3, each one row pitch of 1.08 um clear of the last.
set top [dict get $high A3]
set shift {}
foreach group {A2 A1} {
    set start [expr {$top + 1080 + 270}]
    dict set shift $group [expr {$start - [dict get $low $group]}]
    set top [expr {[dict get $high $group] + [dict get $shift $group]}]
}

set out [open $folder/spares_north.def w]
set moved 0
foreach line $lines {
    if {[regexp $component $line -> head group x y tail] && [dict exists $shift $group]} {
        set line "$head$x [expr {$y + [dict get $shift $group]}]$tail"
        incr moved
    }
    puts $out $line
}
close $out
if {$moved == 0} {
    puts stderr "no spare cell of groups A1 and A2 was moved"
    exit 1
}
puts "wrote spares_north.def with $moved cells of groups A1 and A2 at the north end of channel A"
