# ==============================================================================
# handoff_layout.tcl   Abstract, netlists and parasitics from the final DEF
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

# The views come from the routed DEF, which sign-off judges, so the closed
# and the ECO database are handed off alike.
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/final/$design.def

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
write_abstract_lef $handoff_dir/$design.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Physical-only cells are those of the LEF classes below: fillers, decaps,
# taps, end caps and antenna diodes. Tie cells and spare gates are logic and
# stay in both netlists.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}
set physical_masters {}
set physical_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    foreach type $physical_types {
        if {[string match $type [$master getType]]} {
            if {[$master getName] ni $physical_masters} { lappend physical_masters [$master getName] }
            incr physical_count
            break
        }
    }
}
puts "physical-only cells: $physical_count of [llength [[block] getInsts]]"
foreach name [lsort $physical_masters] { puts "  $name" }

write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# ASAP7 has a single set of extraction rules, nominal RC, so the slow,
# typical and fast files hold the same extraction, named for tools that read
# one file a corner. # the slow, typical and fast views alike. A DEF brings no layer resistance,
# so the platform's values are set as the layout stages set them, after the
# libraries, whose units they are given in.
read_libraries
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_ss.spef
foreach corner {tt ff} {
    file copy -force $handoff_dir/${design}_ss.spef $handoff_dir/${design}_$corner.spef
}
