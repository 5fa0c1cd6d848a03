# ==============================================================================
# check_utilization.tcl  Cells and macros over the core
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set def_file $::env(LIR_CHECK_DEF)
if {![file exists $def_file]} {
    puts "FAIL  utilization: $def_file is missing"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file

# The core is the area of the rows plus the macros and their halos that
# cut them, which is the core box that the floorplan set.
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
    puts "FAIL  utilization: $def_file has no core"
    exit 1
}

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set used [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "  core            %10.1f um2" $core_area]
puts [format "  macros          %10.1f um2" $macro_area]
puts [format "  cells           %10.1f um2" $cell_area]
puts [format "  taps, end caps  %10.1f um2" $tap_area]
set line [format "utilization: %.1f %% cells and macros over the core (from %.0f %% planned, at most %.0f %%)" \
              $used [expr {100 * $utilization}] [expr {100 * $routed_utilization}]]
if {$used > 100 * $routed_utilization || $used < 100 * $utilization - 2} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
