# ==============================================================================
# leaves.tcl           Leaf clock buffers sized down to their load
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_corner_stage 14_eco
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
run_hook timing

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners "Routed timing before sizing, extracted"

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------
# A leaf drives register clock pins. Clock gates and macro branches are not
# leaves and keep their cells.
proc sink_pins {name} {
    set net [get_nets -of_objects [get_pins $name/Y]]
    get_pins -of_objects $net -filter "direction == input"
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

set leaves {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUFx12f_* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    foreach iterm [$output getITerms] {
        set sink [[$iterm getInst] getMaster]
        if {[$sink isSequential] && ![string match ICG* [$sink getName]]} {
            lappend leaves [$inst getName]
            break
        }
    }
}
puts "[llength $leaves] BUFx12f leaf buffers"

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------
# Each leaf takes the smallest buffer that keeps its clock pins within 70 ps
# at SS, which is about 52 ps at TT, under the 60 ps that sign-off allows.
set max_slew 70.0
set sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set resized {}
foreach name $leaves {
    set pins [sink_pins $name]
    foreach size $sizes {
        replace_cell $name $size
        if {[worst_slew $pins] <= $max_slew} break
    }
    if {[worst_slew $pins] > $max_slew} {
        replace_cell $name BUFx12f_ASAP7_75t_SL
        set size BUFx12f_ASAP7_75t_SL
    }
    dict incr resized $size
}
dict for {size count} $resized {
    puts [format "  %4d leaves  %s" $count $size]
}
puts [format "worst leaf clock pin slew %.1f ps at SS" \
          [worst_slew [concat {*}[lmap name $leaves { sink_pins $name }]]]]
report_corners "Timing after sizing, on the wires before it"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The smaller buffers keep their origins, but their pins move, so the nets on
# both sides of every leaf lose their wires and are routed again. The fillers
# come out for the route and go back after it.
set_routing_layers -signal $route_layers -clock $clock_layers
set open_nets {}
foreach name $leaves {
    set inst [[block] findInst $name]
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {[lsearch -exact $open_nets $net] < 0} { lappend open_nets $net }
    }
}
remove_fillers
foreach net $open_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "  [llength $open_nets] nets routed again"

global_route -start_incremental
foreach net $open_nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental

set reports $build_dir/reports
file mkdir $reports
detailed_route \
    -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer    [lindex [split $route_layers -] 1] \
    -output_drc           $reports/leaves_droute_drc.rpt \
    -verbose              1
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "wiring faults [check_wiring]"

extract_parasitics -ext_model_file $rules -for_timing
report_corners "Routed timing after sizing, extracted"

# ------------------------------------------------------------------------------
# Reports and views
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/leaves_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scene ff > $reports/leaves_hold_ff.rpt

save_stage 15_leaves
