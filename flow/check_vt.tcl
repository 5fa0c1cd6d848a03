# ==============================================================================
# check_vt.tcl         SLVT share of the routed cells
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set def_file $::env(LIR_CHECK_DEF)
if {![file exists $def_file]} {
    puts "FAIL  vt: $def_file is missing"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file

# Logic cells only: taps, fillers and macros have no Vt of their own.
set counts {}
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag]} {
        puts "FAIL  vt: [$master getName] has no Vt in its name"
        exit 1
    }
    dict incr counts $tag
    incr cells
}
if {$cells == 0} {
    puts "FAIL  vt: no cells in $def_file"
    exit 1
}

dict for {tag count} $counts {
    puts [format "  %-3s %7d cells  %5.1f %%" $tag $count [expr {100.0 * $count / $cells}]]
}
set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set line [format "vt: SLVT %.1f %% of %d cells (at most %.0f %%)" $slvt $cells [expr {100 * $slvt_cap}]]
if {$slvt > 100 * $slvt_cap} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
