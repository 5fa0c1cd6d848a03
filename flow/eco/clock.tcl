# ==============================================================================
# clock.tcl            New flops on existing clock leaves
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
# The reset mends' new flops share a leaf of their own clock: core_seen and
# the bridge's two new flops that of the acknowledge synchronizer on
# apb_clk, which has chained flops to follow, the synchronizer of core_seen
# that of the request synchronizer on clk, and the result register's clear
# flag that of out_valid.
set flag_leaves [dict create \
    u_control.core_seen              u_control.u_bridge.u_acknowledge_sync.q \
    u_control.u_bridge.refuse_owed   u_control.u_bridge.u_acknowledge_sync.q \
    u_control.u_bridge.core_was_down u_control.u_bridge.u_acknowledge_sync.q \
    u_control.u_seen_sync            u_control.u_regfile.u_request_sync.meta \
    u_record.out_clear               u_record.out_valid]

proc leaf_of {anchor} {
    foreach inst [[block] getInsts] {
        if {[string match "$anchor\$*" [$inst getName]] || [$inst getName] eq $anchor} {
            return [[$inst findITerm CLK] getNet]
        }
    }
    error "no flop $anchor in the closed layout to share its clock leaf"
}

set flag_sinks 0
foreach inst [find_insts [read_names $build_dir/new_cells.txt]] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    set net ""
    dict for {prefix anchor} $flag_leaves {
        if {[string match "$prefix*" $name]} { set net [leaf_of $anchor] }
    }
    if {$net ne ""} {
        incr flag_sinks
    } else {
        if {![regexp {^u_merge\.g_entry\\\[(\d+)\\\]\.} $name -> entry]} { error "new flop $name is in no default entry" }
        set nets [dict get $entry_nets $entry]
        if {[dict size $nets] != 1} { error "entry $entry has its stored flops on [dict size $nets] clock nets" }
        set net [[block] findNet [lindex [dict keys $nets] 0]]
        incr sinks
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
    set driver [[$net getFirstOutput] getInst]
    set distance [expr {abs([microns [[$driver getBBox] xCenter]] - [microns [[$inst getBBox] xCenter]]) +
                        abs([microns [[$driver getBBox] yCenter]] - [microns [[$inst getBBox] yCenter]])}]
    puts $file [format "%-40s %-32s %8.1f" $name [$net getName] $distance]
}
close $file
# The late change brings the 64 option flops and the reset mends 6.
if {$sinks ni {0 64} || $flag_sinks ni {0 6} || $sinks + $flag_sinks == 0} {
    error "$sinks option flops and $flag_sinks reset mend flops found, where 64 and 6 are expected of the two changes"
}
puts "  $sinks option flops on their entries' clock nets"
puts "  $flag_sinks flops of the reset mends on their units' leaves"

save_stage 3_clock
