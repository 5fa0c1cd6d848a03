# ==============================================================================
# patch.tcl            Netlist change of the sweep, on named spare cells
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set start_def $::env(LIR_SWEEP_START)
set patch_table flow/sweep/patch.tsv
set out_dir $build_dir
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $start_def

# ------------------------------------------------------------------------------
# Instances by their plain name
# ------------------------------------------------------------------------------
set instances {}
foreach inst [[block] getInsts] {
    dict set instances [dotted [$inst getName]] $inst
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        foreach candidate [[block] getNets] {
            if {[dotted [$candidate getName]] eq [dotted $name]} { return $candidate }
        }
    }
    return $net
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# A net that gains a pin is routed again. A net that only loses pins keeps
# its wire, less the branches to those pins, which trim.py takes off.
set gains {}
set losses {}
set created {}
set assigned {}
set fh [open $patch_table]
while {[gets $fh line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line inst_name pin net_name
    if {![dict exists $instances [dotted $inst_name]]} { error "patch: no instance $inst_name" }
    set inst [dict get $instances [dotted $inst_name]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: no pin $pin on $inst_name" }
    if {[dict exists $assigned "$inst_name/$pin"]} { error "patch: $inst_name/$pin is given twice" }
    dict set assigned "$inst_name/$pin" 1
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        lappend created $net_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getId] == [$net getId]} { error "patch: $inst_name/$pin is already on $net_name" }
        dict lappend losses [$old getName] [list [$inst getName] $pin]
        $iterm disconnect
    }
    $iterm connect $net
    dict set gains [$net getName] 1
}
close $fh

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
set fh [open $out_dir/patch_nets.txt w]
foreach name [lsort [dict keys $gains]] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $fh "reroute $name"
}
foreach name [lsort [dict keys $losses]] {
    if {[dict exists $gains $name]} continue
    foreach term [dict get $losses $name] {
        puts $fh "trim $name [lindex $term 0] [lindex $term 1]"
    }
}
close $fh

puts "Sweep patch"
puts "  pins moved          [expr {[llength [concat {*}[dict values $losses]]] + [llength $created]}]"
puts "  nets created        [llength $created]"
puts "  nets routed again   [dict size $gains]"
puts "  nets trimmed        [llength [lmap name [dict keys $losses] { if {[dict exists $gains $name]} continue; set name }]]"

write_def $out_dir/1_patch.def
