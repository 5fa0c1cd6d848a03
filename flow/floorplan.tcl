# ==============================================================================
# floorplan.tcl        Fixed core outline and its derivation
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $design

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
set counts {}
set flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    dict incr counts $unit
    if {[$master isSequential]} { dict incr flops $unit }
}
set areas [unit_areas]

puts "Synthesized cells by unit"
puts "  unit          cells    flops   area um2 (scan flops at twin area)"
foreach unit [lsort [dict keys $counts]] {
    puts [format "  %-12s %6d   %6d   %8.1f" $unit [dict get $counts $unit] \
              [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}] \
              [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set cell_area 0.0
dict for {unit area} $areas { set cell_area [expr {$cell_area + $area}] }
set macro_area [sram_area]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width  [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]

# The macro columns and the least channels and bands set a lower bound.
set least_width  [expr {[macro_row_width] + [least_channel] * [dict size $channel_units]}]
set least_height [expr {[column_height] + 2 * ($row_min + $halo_y)}]
set scale [expr {max(1.0, $least_width / $width, $least_height / $height)}]

set row_height 0.27
set site_width 0.054
set derived_width  [expr {ceil($width  * $scale / $site_width) * $site_width}]
set derived_height [expr {ceil($height * $scale / $row_height) * $row_height}]
lassign $core_size core_width core_height
if {abs($derived_width * $derived_height / ($core_width * $core_height) - 1) > 0.02} {
    puts [format "Warning: this netlist would give a core of %.3f x %.3f um, not the fixed one" $derived_width $derived_height]
}

puts "Floorplan derivation"
puts [format "  standard cells, scan flops at twin area  %10.1f um2" $cell_area]
puts [format "  SRAM macros (%2d)                         %10.1f um2" [llength [sram_instances]] $macro_area]
puts [format "  core at %.0f%% utilization                 %10.1f um2" [expr {$utilization * 100}] $core_area]
puts [format "  4:3 outline                              %6.1f x %5.1f um" $width $height]
puts [format "  least outline for columns and channels   %6.1f x %5.1f um" $least_width $least_height]
puts [format "  core from this netlist                    %6.3f x %6.3f um" $derived_width $derived_height]
puts [format "  core, fixed                              %6.3f x %6.3f um" $core_width $core_height]
puts [format "  utilization of this core                 %10.1f %%" \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
