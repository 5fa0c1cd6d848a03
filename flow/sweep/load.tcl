# ==============================================================================
# load.tcl             Spliced layout checked and saved as a stage
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_libraries
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/4_splice.def

# ------------------------------------------------------------------------------
# Wiring and rules
# ------------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
set faults [check_wiring]
detailed_route -check_only -output_drc $reports/sweep_drc.rpt
set drc 0
if {[file exists $reports/sweep_drc.rpt]} {
    set fh [open $reports/sweep_drc.rpt]
    set drc [regexp -all -line {^violation type} [read $fh]]
    close $fh
}
set antennas [check_antennas -report_file $reports/sweep_antenna.rpt]
puts "Spliced layout"
puts "  wiring faults     $faults"
puts "  rule violations   $drc"
puts "  antenna faults    $antennas"
if {$faults || $drc || $antennas} { error "the spliced layout has faults" }

save_stage 5_sweep
