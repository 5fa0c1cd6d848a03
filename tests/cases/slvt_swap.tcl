# ==============================================================================
# slvt_swap.tcl        Bad routed DEF: two in five cells swapped to SLVT
# ==============================================================================

# tclsh slvt_swap.tcl ROUTED.def SWAPPED.def
lassign $argv source target

set in [open $source]
set out [open $target w]
set index 0
set count 0
while {[gets $in line] >= 0} {
    if {[regexp {^(\s*- \S+ \w+_ASAP7_75t_)(R|L)( .*)$} $line -> head tag tail]} {
        if {[incr index] % 5 < 2} {
            set line "${head}SL$tail"
            incr count
        }
    }
    puts $out $line
}
close $in
close $out

if {$count == 0} {
    puts stderr "no cell to swap in $source"
    exit 1
}
puts "swapped $count cells to SLVT"
