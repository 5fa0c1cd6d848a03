# ==============================================================================
# bad_grade_floorplan.tcl  Bad placements of the 1.3 GHz grade's plan
# ==============================================================================

# tclsh bad_grade_floorplan.tcl PLACED.def FOLDER
# Writes one DEF for each fault of the grade's plan that check_floorplan
# must find.
lassign $argv source folder
file mkdir $folder

proc rewrite {source target edit} {
    set in [open $source]
    set out [open $target w]
    set count 0
    while {[gets $in line] >= 0} {
        set changed [apply $edit $line]
        if {$changed ne $line} { incr count }
        puts $out $changed
    }
    close $in
    close $out
    if {$count != 1} {
        puts stderr "$target: $count lines changed in $source, where one is meant"
        exit 1
    }
}

# One option flop of MERGE slides west into channel D.
rewrite $source $folder/guided_out.def {{line} {
    if {[regexp {^(\s*- u_merge\.g_entry\\\[0\\\]\.range_first\S* SDFH\S+ \+ PLACED \( )(\S+)( \S+ \) .*)$} $line -> head x tail]} {
        return "$head[expr {$x - 50000}]$tail"
    }
    return $line
}}
# A spare NAND2 of group E1 loses its tie on input A.
rewrite $source $folder/spare_untied.def {{line} {
    if {[string first "( spare_E1_nand2x1_0 A ) " $line] >= 0} { return [string map {"( spare_E1_nand2x1_0 A ) " ""} $line] }
    return $line
}}
puts "wrote 2 bad placements of the grade to $folder"
