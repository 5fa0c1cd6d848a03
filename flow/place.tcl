# ==============================================================================
# place.tcl            Repair, legal placement and placed timing
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 8_stitch
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timing

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 \
    > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_electrical.rpt

set worst [worst_slack -max]
set total [total_negative_slack -max]
set vt {}
set cells 0
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [master_area $master]}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
    dict incr vt $tag
}

puts "Placed timing, func mode at the slow corner"
puts [format "  WNS            %8.1f ps" $worst]
puts [format "  TNS            %8.1f ps" $total]
puts [format "  cells          %8d" $cells]
puts [format "  cell area      %8.1f um2" $area]
dict for {tag count} $vt {
    puts [format "  %-4s cells      %8d  %5.1f %%" $tag $count [expr {100.0 * $count / $cells}]]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every endpoint must be timed, both supplies must reach every cell, and the
# SLVT share must stay under the specification's cap.
check_constrained
check_power_grid -net VDD
check_power_grid -net VSS
set slvt [expr {[dict exists $vt SL] ? double([dict get $vt SL]) / $cells : 0.0}]
if {$slvt > $slvt_cap} { error [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_cap}]] }

save_stage 9_place
write_def $build_dir/lir_place.def
