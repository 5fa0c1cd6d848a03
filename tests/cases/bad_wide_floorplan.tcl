# ==============================================================================
# bad_wide_floorplan.tcl  Bad placements of the node-wide derivative's plan
# ==============================================================================

# tclsh bad_wide_floorplan.tcl PLACED.def FOLDER
# Writes the grade's bad placements and one with level 2's node macro in R0
# where its climbing column is mirrored about the x axis. Its pins still
# face channel A, but its read data lie away from level 3's address pins.
lassign $argv source folder
exec tclsh [file join [file dirname [info script]] bad_grade_floorplan.tcl] $source $folder

set in [open $source]
set lines [split [read $in] \n]
close $in

set out [open $folder/wide_orient.def w]
set turned 0
foreach line $lines {
    if {[regexp {^(\s*- u_level2[./]u_sram[./]u_macro fakeram7_256x256 \+ (?:FIXED|PLACED|LOCKED) \( \S+ \S+ \) )FS( ;.*)$} \
             $line -> head tail]} {
        set line "${head}N$tail"
        incr turned
    }
    puts $out $line
}
close $out
if {$turned != 1} {
    puts stderr "$source: level 2's node macro is not mirrored about the x axis"
    exit 1
}
puts "wrote wide_orient.def with level 2's node macro in R0"
