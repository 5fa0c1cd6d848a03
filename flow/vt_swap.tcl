# ==============================================================================
# vt_swap.tcl          SLVT logic with spare setup slack to slower twins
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
report_corners "Routed timing before the swap, extracted"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# Cells of the clock network stay SLVT, as they set the insertion delay.
# Port buffers are held by the flow and stay too.
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set candidates {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [get_lib_cells -quiet */$master] eq ""} continue
    if {[$inst isDoNotTouch] || [clock_cell $inst]} continue
    set name [$inst getName]
    lappend candidates [list $name $master [cell_slack $name]]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "[llength $candidates] SLVT cells off the clock network"

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# A cell takes its RVT twin, or else its LVT twin, only where every path
# through it keeps the spare slack at SS with the new cell in place. Each
# swap is checked after the ones before it, so a path that runs through
# several swapped cells keeps the spare slack too. Twins share the footprint
# and pins, so the routing stands.
set spare_slack 60.0
set swapped {}
foreach candidate $candidates {
    lassign $candidate name master slack
    if {$slack < $spare_slack} break
    set base [string range $master 0 end-2]
    set taken ""
    foreach twin [list ${base}R ${base}L] {
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        replace_cell $name $twin
        if {[cell_slack $name] >= $spare_slack} { set taken $twin; break }
    }
    if {$taken eq ""} {
        replace_cell $name $master
    } else {
        dict incr swapped [string index $taken end]
    }
}

# A later swap can slow a path that runs beside a swapped cell, through the
# larger input pin of the cell that it drives, so every swapped cell is
# checked again and goes back to SLVT where its slack fell short.
set reverted 0
foreach candidate [lsort -real -increasing -index 2 $candidates] {
    lassign $candidate name master
    set inst [[block] findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    if {[cell_slack $name] >= $spare_slack} continue
    set tag [string index [[$inst getMaster] getName] end]
    replace_cell $name $master
    dict incr swapped $tag -1
    incr reverted
}
puts "$reverted swapped cells back to SLVT"
dict for {tag count} $swapped {
    puts [format "  %5d cells to %sVT" $count $tag]
}
report_corners "Routed timing after the swap, extracted"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 -scene ss > $reports/vt_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scene ff > $reports/vt_hold_ff.rpt

save_stage 15_vt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final_dir/$design.v
