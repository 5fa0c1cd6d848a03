# ==============================================================================
# bad_floorplan.tcl    Bad placements: illegal macros, open supply
# ==============================================================================

# tclsh bad_floorplan.tcl PLACED.def FOLDER
# Writes one DEF for each fault that check_floorplan must find.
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
    if {$count == 0} {
        puts stderr "$target: nothing to change in $source"
        exit 1
    }
}

# Moves a macro's origin by dx and dy database units.
proc move {unit dx dy} {
    list {line} [string map [list UNIT $unit DX $dx DY $dy] {
        if {[regexp {^(\s*- UNIT[./]\S+ fakeram\S* \+ (?:FIXED|PLACED) \( )(\S+) (\S+)( \) .*)$} $line -> head x y tail]} {
            return "$head[expr {$x + DX}] [expr {$y + DY}]$tail"
        }
        return $line
    }]
}

# Level 3 slides west onto level 2, which stands back to back with it.
rewrite $source $folder/macro_overlap.def [move u_level3 -5000 0]
# Level 5 rises by 0.1 um, off the track grid of its pins.
rewrite $source $folder/macro_off_grid.def [move u_level5 0 100]
# Level 0 leaves the core at the south edge.
rewrite $source $folder/macro_outside.def [move u_level0 0 -20000]
# Every cell loses its ground connection.
rewrite $source $folder/supply_open.def {{line} {
    if {[regexp {^(\s*- VSS \( PIN VSS \)) \( \* VSS \)(.*)$} $line -> head tail]} { return "$head$tail" }
    return $line
}}
puts "wrote 4 bad placements to $folder"
