# ==============================================================================
# clock.tcl            New flops on existing leaves of the clk tree
# ==============================================================================

source flow/config.tcl
source flow/util.tcl
source flow/eco/common.tcl

open_stage 2_place

# A leaf net is free of clock gates when only buffers and inverters stand
# between it and the clock port.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc distance {first second} {
    expr {abs([microns [[$first getBBox] xCenter]] - [microns [[$second getBBox] xCenter]]) +
          abs([microns [[$first getBBox] yCenter]] - [microns [[$second getBBox] yCenter]])}
}

# ------------------------------------------------------------------------------
# Leaves of the ungated clock
# ------------------------------------------------------------------------------
# The new netlist clocks each new flop from the clk port, and the netlist
# update ties its clock pin to some net of the tree, such as a macro's. It
# joins the leaf of the nearest existing flop that the port clocks through
# buffers alone, so the tree gets no new cell and the new flop the skew of
# its neighbours.
set new_flops {}
foreach inst [find_insts [read_names $build_dir/new_cells.txt]] {
    if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
}
if {![llength $new_flops]} { error "the change brings no new flop" }

set leaves {}
foreach inst [[block] getInsts] {
    if {$inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [ungated_leaf $net clk]
    }
}

set reports $build_dir/reports
file mkdir $reports
set file [open $reports/eco_clock.rpt w]
puts $file [format "%-36s %-36s %-36s %8s %8s" flop "clock net" "nearest flop" "flop um" "driver um"]
foreach inst $new_flops {
    set clock_pin [$inst findITerm CLK]
    if {[clock_source $clock_pin] ne "clk"} { error "new flop [$inst getName] is not on the clk tree" }

    set nearest ""
    set gap 1e9
    foreach other [[block] getInsts] {
        if {$other in $new_flops || ![string match SDFH* [[$other getMaster] getName]]} continue
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL" || ![dict exists $leaves [$net getName]] || ![dict get $leaves [$net getName]]} continue
        set reach [distance $inst $other]
        if {$reach < $gap} { set gap $reach; set nearest $other }
    }
    if {$nearest eq ""} { error "no ungated leaf of clk found for [$inst getName]" }

    set leaf [[$nearest findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf
    set driver [[$leaf getFirstOutput] getInst]
    puts $file [format "%-36s %-36s %-36s %8.1f %8.1f" [$inst getName] [$leaf getName] [$nearest getName] \
                    $gap [distance $inst $driver]]
}
close $file
puts "  [llength $new_flops] new flops on ungated leaves of clk"

save_stage 3_clock
