# ==============================================================================
# flatten.tcl          New netlist with layout names and scan
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $design
dotted_names

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------
# Flops become their scan twins as in the closed block, so that only the
# function differs between the two netlists.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# ------------------------------------------------------------------------------
# Closed block's chains
# ------------------------------------------------------------------------------
proc output_net {flop} {
    set inst [[block] findInst $flop]
    if {$inst eq "NULL"} { error "the new netlist lacks scan flop $flop" }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create [block] "$flop.scan_out"] }
    $output getNet
}

# Spare flops stand in the new netlist as in the layout, each with its tie
# cell and clock port, so that the update finds their chains unchanged.
set spare_flops 0
if {[file exists $build_dir/spare_flops.txt]} {
    set file [open $build_dir/spare_flops.txt]
    while {[gets $file line] >= 0} {
        lassign $line name master tie tie_master low clock
        set inst [odb::dbInst_create [block] [find_master $master] $name]
        set tie_inst [[block] findInst $tie]
        if {$tie_inst eq "NULL"} {
            set tie_inst [odb::dbInst_create [block] [find_master $tie_master] $tie]
            set low_net [odb::dbNet_create [block] $low]
            [$tie_inst findITerm L] connect $low_net
        }
        [$inst findITerm D] connect [[$tie_inst findITerm L] getNet]
        [$inst findITerm CLK] connect [[[block] findBTerm $clock] getNet]
        [$inst findITerm SE] connect $scan_enable
        incr spare_flops
    }
    close $file
}

# A flop that the change removes is taken out of its chain, and the next
# link shifts from the flop or port before it.
set links {}
set sources {}
set file [open $build_dir/chains.txt]
while {[gets $file line] >= 0} {
    lassign $line kind name source_kind source
    lappend links [list $kind $name $source_kind $source]
    if {$kind eq "SI"} { dict set sources $name [list $source_kind $source] }
}
close $file

set ties {}
set bridged 0
foreach link $links {
    lassign $link kind name source_kind source
    if {$kind eq "SI" && [[block] findInst $name] eq "NULL"} continue
    while {$source_kind eq "flop" && [[block] findInst $source] eq "NULL"} {
        if {![dict exists $sources $source]} { error "removed scan flop $source has no source in the chains" }
        lassign [dict get $sources $source] source_kind source
        incr bridged
    }
    set net [expr {$source_kind eq "port" ? [[[block] findBTerm $source] getNet] : [output_net $source]}]
    if {$kind eq "SI"} {
        [[[block] findInst $name] findITerm SI] connect $net
    } else {
        set port [[block] findBTerm $name]
        if {[$port getNet] ne "NULL"} { lappend ties [$port getNet] }
        $port disconnect
        $port connect $net
    }
}

# The RTL ties scan_out low.
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

set open {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open [$inst getName]
    }
}
puts "Scan"
puts [format "  %5d flops swapped" $swapped]
puts [format "  %5d flops left off the chains" [llength $open]]
puts [format "  %5d removed flops bridged" $bridged]
puts [format "  %5d spare flops as in the layout" $spare_flops]

write_verilog $build_dir/synth/lir_layout.v
