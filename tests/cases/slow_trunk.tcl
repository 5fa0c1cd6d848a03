# ==============================================================================
# slow_trunk.tcl       Bad parasitics: the clock root net made resistive
# ==============================================================================

# tclsh slow_trunk.tcl ROUTED.spef SLOW.spef [NET]
# Every resistor of the net that the root buffer drives grows fiftyfold, which
# pushes the insertion delay of clk far past its limit.
lassign $argv source target net
if {$net eq ""} { set net clknet_0_clk }

set in [open $source]
set out [open $target w]
set key ""
set inside 0
set section ""
set count 0
while {[gets $in line] >= 0} {
    if {$key eq "" && [regexp "^(\\*\\d+) [string map {[ \\[ ] \\]} $net]\$" $line -> index]} { set key $index }
    if {[regexp {^\*D_NET (\S+)} $line -> name]} { set inside [expr {$name eq $key || $name eq $net}] }
    if {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {}
    if {$line eq "*END"} { set inside 0 }
    if {$inside && $section eq "RES" && [regexp {^(\d+ \S+ \S+ )(\S+)$} $line -> head value]} {
        set line "$head[expr {$value * 50}]"
        incr count
    }
    puts $out $line
}
close $in
close $out

if {$count == 0} {
    puts stderr "no resistor of $net found in $source"
    exit 1
}
puts "made $count resistors of $net fifty times larger"
