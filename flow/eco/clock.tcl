# ==============================================================================
# clock.tcl            Option flops on their entries' gated clocks
# ==============================================================================

source flow/config.tcl
source flow/util.tcl
source flow/eco/common.tcl

open_stage 2_place

# Each option flop shares the leaf net of its port's stored subinterface
# index, behind the entry's clock gate, so the tree gets no new cell.
set entry_nets {}
foreach inst [[block] getInsts] {
    if {[regexp {^u_merge\.g_entry\\\[(\d+)\\\]\.stored} [$inst getName] -> entry]} {
        dict set entry_nets $entry [[[$inst findITerm CLK] getNet] getName] 1
    }
}

set sinks 0
set reports $build_dir/reports
file mkdir $reports
set file [open $reports/eco_clock.rpt w]
puts $file [format "%-40s %-32s %8s" flop "clock net" "wire um"]
foreach inst [find_insts [read_names $build_dir/new_cells.txt]] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^u_merge\.g_entry\\\[(\d+)\\\]\.} $name -> entry]} { error "new flop $name is in no default entry" }
    set nets [dict get $entry_nets $entry]
    if {[dict size $nets] != 1} { error "entry $entry has its stored flops on [dict size $nets] clock nets" }
    set net [[block] findNet [lindex [dict keys $nets] 0]]
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
    set driver [[$net getFirstOutput] getInst]
    set distance [expr {abs([microns [[$driver getBBox] xCenter]] - [microns [[$inst getBBox] xCenter]]) +
                        abs([microns [[$driver getBBox] yCenter]] - [microns [[$inst getBBox] yCenter]])}]
    puts $file [format "%-40s %-32s %8.1f" $name [$net getName] $distance]
    incr sinks
}
close $file
if {$sinks != 64} { error "$sinks option flops found, where 64 are expected" }
puts "  $sinks option flops on their entries' clock nets"

save_stage 3_clock
