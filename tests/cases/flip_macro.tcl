# ==============================================================================
# flip_macro.tcl       Bad placement: one level's macros turned around
# ==============================================================================

# tclsh flip_macro.tcl PLACED.def FLIPPED.def UNIT
lassign $argv source target unit

set flipped {N FN FN N S FS FS S}
set in  [open $source]
set out [open $target w]
set count 0
while {[gets $in line] >= 0} {
    if {[regexp "^(\\s*- ${unit}\[./\]\\S+ fakeram\\S* \\+ (FIXED|PLACED) \\( \\S+ \\S+ \\) )(\\S+)( ;.*)$" $line -> head status orient tail]} {
        set line "$head[dict get $flipped $orient]$tail"
        incr count
    }
    puts $out $line
}
close $in
close $out

if {$count == 0} {
    puts stderr "no macro of $unit found in $source"
    exit 1
}
puts "flipped $count macros of $unit"
