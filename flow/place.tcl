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

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------
# Without spare groups, spares fill the low-density strip in rows, each row
# with its own tie cell holding every input low. Gates are dont_touch. Flops
# stay free, as the tree builder stops at a dont_touch flop, and hang on clk
# so that a change can use them without a new tree.
if {![llength $spare_groups]} {
    lassign [spare_box] spare_lx spare_ly spare_ux spare_uy
    set dbu [[block] getDbUnitsPerMicron]
    set clock_net [[[block] findBTerm clk] getNet]
    set x $spare_lx
    set y $spare_ly
    set row_load 0
    set tie_net NULL
    set spares 0
    dict for {master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            if {$tie_net eq "NULL" || $row_load >= 8} {
                set tie [odb::dbInst_create [block] [find_master $spare_tie] spare_tie_$spares]
                set tie_net [odb::dbNet_create [block] spare_tie_$spares.low]
                [$tie findITerm L] connect $tie_net
                $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $tie setPlacementStatus PLACED
                set_dont_touch [$tie getName]
                set x [expr {$x + 0.5}]
                set row_load 0
            }
            set name spare_[string tolower [lindex [split $master _] 0]]_$index
            set inst [odb::dbInst_create [block] [find_master $master] $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} { $iterm connect $clock_net } else { $iterm connect $tie_net }
            }
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} { set_dont_touch $name }
            incr row_load
            incr spares
            set x [expr {$x + 1.2}]
            if {$x > $spare_ux - 1.2} {
                set x $spare_lx
                set y [expr {$y + 2.16}]
            }
        }
    }
    global_connect
    puts [format "  %d spare cells in %.1f %.1f %.1f %.1f" $spares $spare_lx $spare_ly $spare_ux $spare_uy]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Both directions are named, as the tool would otherwise skip ports whose
# driver and delay the constraints give. Inputs under case analysis are
# skipped as well and get their buffer one by one.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk apb_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} continue
    }
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_[$bterm getName] -net_name [$bterm getName]_buffered
    incr port_buffers
}
puts "  $port_buffers ports buffered one by one"

# Repair would take a port buffer out again where it costs time, as it did
# on apb_rst_n, so every one is held.
set held 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_clk}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [$inst getName]
            incr held
        }
    }
}
puts "  $held port buffers held"

estimate_parasitics -placement
with_mode_ports_free { repair_design -case_ports }
repair_timing -setup
detailed_placement
improve_placement

# The strip's partial blockage has served global placement. Left in, it
# would flag the taps and end caps under it as illegal.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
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
