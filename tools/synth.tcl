# ==============================================================================
# synth.tcl            gatesyn script for lir at the slow corner
# ==============================================================================

set out_dir  [lindex $argv 0]
set top      [lindex $argv 1]
set sdc      [lindex $argv 2]
set sources  [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The cell libraries come first because the first file sets the time unit
# (ps), and the macros' files are in ns. All three Vt flavours are offered.
foreach tag {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
# A derivative with other macros names them in LIR_SRAM_MASTERS.
set srams {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
if {[info exists ::env(LIR_SRAM_MASTERS)] && $::env(LIR_SRAM_MASTERS) ne ""} {
    set srams $::env(LIR_SRAM_MASTERS)
}
foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }

# Small cells crowd the pins. DFFHQx4 has no scan twin, so every flop maps to
# DFFHQN, which the layout swaps for SDFH. Latches and falling-edge flops
# have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DHL* DLL*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and are never joined or inverted, so the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays in the netlist, so each cell's name tells its unit for
# the floorplan's area count. Logic is still optimised across the borders.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also any whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates held: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results
report_results                    > $out_dir/results.rpt
report_cell_usage -flat           > $out_dir/cells.rpt
report_checks -path_count 20      > $out_dir/paths.rpt
write_register_record -flat         $out_dir/registers.tsv
write_netlist                       $out_dir/${top}_synth.v
