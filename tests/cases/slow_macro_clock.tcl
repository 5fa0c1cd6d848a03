# ==============================================================================
# slow_macro_clock.tcl Bad parasitics: one macro's clock leaf made resistive
# ==============================================================================

# tclsh slow_macro_clock.tcl ROUTED.spef SLOW.spef [MACRO] [FACTOR]
# The net that drives the macro's clock pin feeds no register, so a check
# over register clock pins alone cannot see it slow down.
lassign $argv source target macro factor
if {$macro eq ""} { set macro u_level0.u_sram_lo.u_macro }
if {$factor eq ""} { set factor 50 }

set escaped [string map {. \\.} $macro]
set in [open $source]
set out [open $target w]
set key ""
set net {}
set count 0
while {[gets $in line] >= 0} {
    if {$key eq "" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name in [list $macro $escaped]} {
        set key $index
    }
    if {[regexp {^\*D_NET } $line]} {
        set net [list $line]
        continue
    }
    if {[llength $net] == 0} {
        puts $out $line
        continue
    }

    # A net is held until its end, as its pins come ahead of its resistors.
    lappend net $line
    if {$line ne "*END"} continue
    set leaf [expr {$key ne "" && [lsearch -regexp $net "^\\*I \\$key:clk I "] >= 0}]
    set section ""
    foreach held $net {
        regexp {^\*(CONN|CAP|RES)$} $held -> section
        if {$leaf && $section eq "RES" && [regexp {^(\d+ \S+ \S+ )(\S+)$} $held -> head value]} {
            set held "$head[format %g [expr {$value * $factor}]]"
            incr count
        }
        puts $out $held
    }
    set net {}
}
close $in
close $out

if {$count == 0} {
    puts stderr "no resistor on the clock net of $macro found in $source"
    exit 1
}
puts "made $count resistors on the clock net of $macro $factor times larger"
