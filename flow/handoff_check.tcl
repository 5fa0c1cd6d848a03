# ==============================================================================
# handoff_check.tcl    Hand-off views read back against the final DEF
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set handoff_dir $build_dir/handoff
set check $::env(LIR_CHECK)
set failures 0

proc fail {message} {
    puts "FAULT $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Reference from the final DEF
# ------------------------------------------------------------------------------
set file [open $build_dir/final/$design.def]
set section ""
set def_masters {}
set def_pins {}
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        continue
    }
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[string match "END *" $line]} { set section ""; continue }
    if {$section eq "COMPONENTS" && [string match "    - *" $line]} {
        dict incr def_masters [lindex $line 2]
    } elseif {$section eq "PINS" && [string match "    - *" $line]} {
        dict set def_pins [lindex $line 1] [expr {[regexp {USE (POWER|GROUND)} $line] ? "supply" : "signal"}]
    }
}
close $file
set signal_pins [lsort [dict keys [dict filter $def_pins value signal]]]

read_lef $tech_lef

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
if {$check eq "views"} {
    read_lef $handoff_dir/$design.lef
    set master [find_master $design]
    if {$master eq ""} {
        fail "$design.lef holds no macro $design"
    } else {
        set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        foreach lef_side $size def_side $die_size {
            if {abs($lef_side - $def_side) > 0.001} { fail "$design.lef is $size um, the die $die_size um" }
        }
        if {[$master getType] ne "BLOCK"} { fail "$design.lef has class [$master getType], not BLOCK" }

        set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
        if {$lef_pins ne [lsort [dict keys $def_pins]]} {
            fail "$design.lef has [llength $lef_pins] pins, the DEF [dict size $def_pins]"
        }
        foreach mterm [$master getMTerms] {
            if {[llength [$mterm getMPins]] == 0} { fail "$design.lef pin [$mterm getName] has no shape" }
        }

        # Routing over the block is only legal where the abstract leaves room,
        # so each signal layer must carry obstructions.
        set blocked {}
        foreach box [$master getObstructions] { dict incr blocked [[$box getTechLayer] getName] }
        lassign [split $signal_layers -] low high
        for {set level [string range $low 1 end]} {$level <= [string range $high 1 end]} {incr level} {
            if {![dict exists $blocked M$level]} { fail "$design.lef has no obstruction on M$level" }
        }
        puts [format "abstract  %s  %.3f x %.3f um  %d pins  obstructions on %s" \
                  $design.lef {*}$size [llength $lef_pins] [lsort [dict keys $blocked]]]
    }

    foreach corner [dict keys $corners] {
        set view $handoff_dir/${design}_$corner.lib
        set file [open $view]
        set head [read $file 1000]
        close $file
        if {![string match "*typical-only*" $head]} { fail "[file tail $view] lacks the SRAM note" }

        read_liberty $view
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        if {$cell eq ""} {
            fail "[file tail $view] holds no cell $design"
            continue
        }
        set lib_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]]
        if {$lib_pins ne $signal_pins} {
            fail "[file tail $view] has [llength $lib_pins] pins, the DEF [llength $signal_pins] signal pins"
        }

        # Every input but the clocks and the mode ports, which the functional
        # constraints hold, needs a setup check, and every output an arc from
        # its clock.
        set roles {}
        foreach arcs [$cell timing_arc_sets] {
            dict lappend roles [$arcs role] [get_name [$arcs to]]
        }
        set checked [lsort -unique [concat {*}[lmap role {setup recovery} {
            expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}
        }]]]
        set driven [lsort -unique [expr {[dict exists $roles {Reg Clk to Q}] ? [dict get $roles {Reg Clk to Q}] : {}}]]
        set untimed {}
        foreach pin [get_lib_pins ${design}_$corner/$design/*] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {$direction eq "input" && $name ni $checked && $name ni [concat clk apb_clk $mode_ports]} {
                lappend untimed $name
            } elseif {$direction eq "output" && $name ni $driven} {
                lappend untimed $name
            }
        }
        if {[llength $untimed]} {
            fail "[file tail $view] leaves [llength $untimed] pins without arcs, such as [lrange $untimed 0 4]"
        }
        puts [format "liberty   %-12s %d pins, %d arc sets, %d checked inputs, %d driven outputs" \
                  [file tail $view] [llength $lib_pins] [llength [$cell timing_arc_sets]] \
                  [llength $checked] [llength $driven]]
    }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
if {$check in {netlist physical}} {
    foreach lef $cell_lefs { read_lef $lef }
    read_libraries
    set netlist [expr {$check eq "physical" ? "${design}_physical.v" : "$design.v"}]
    read_verilog $handoff_dir/$netlist
    link_design $design

    # The physical netlist holds every component of the DEF. The other
    # leaves out exactly the physical-only ones.
    set expected {}
    dict for {name count} $def_masters {
        set type [[find_master $name] getType]
        if {$check eq "physical" || ![regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} {
            dict set expected $name $count
        }
    }
    set linked {}
    foreach inst [[block] getInsts] { dict incr linked [[$inst getMaster] getName] }
    set differing 0
    foreach name [lsort -unique [concat [dict keys $expected] [dict keys $linked]]] {
        set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
        set have [expr {[dict exists $linked $name] ? [dict get $linked $name] : 0}]
        if {$want != $have} {
            if {[incr differing] <= 5} { fail "$netlist has $have $name, the DEF $want" }
        }
    }
    if {$differing > 5} { fail "$netlist differs from the DEF in [expr {$differing - 5}] more cells" }

    set ports [lsort [lmap bterm [[block] getBTerms] { $bterm getName }]]
    set expected_ports [expr {$check eq "physical" ? [lsort [dict keys $def_pins]] : $signal_pins}]
    if {$ports ne $expected_ports} {
        fail "$netlist has [llength $ports] ports, where [llength $expected_ports] are expected"
    }
    puts [format "netlist   %-16s %d instances, %d ports" $netlist [llength [[block] getInsts]] [llength $ports]]

    # The logic netlist is timed with the hand-off SPEF and the mode's SDC,
    # which must match every net and object they name.
    if {$check eq "netlist"} {
        set mode $::env(LIR_CHECK_MODE)
        with_output_to_variable text { read_spef $handoff_dir/${design}_ss.spef }
        puts -nonewline $text
        if {[regexp -line {^.*(not found|WARNING|ERROR).*$} $text line]} { fail "SPEF: $line" }

        # Outputs left open, such as those of the spare gates, and nets
        # without a load need no parasitics.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        set bare {}
        foreach line [split $text \n] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set iterm [[block] findITerm $name]
            if {$iterm eq "NULL"} {
                lappend bare $name
            } elseif {[set net [$iterm getNet]] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend bare $name
            }
        }
        if {[llength $bare]} {
            fail "SPEF leaves [llength $bare] driven nets without parasitics, such as [lrange $bare 0 4]"
        }
        read_constraints $handoff_dir/${design}_$mode.sdc
        check_constrained
        puts [format "timing    %-16s %s mode at SS: setup WNS %.1f ps, hold WNS %.1f ps" \
                  ${design}_$mode.sdc $mode [worst_slack -max] [worst_slack -min]]
    }
}

if {$failures} {
    puts "FAIL handoff $check: $failures faults"
    exit 1
}
puts "PASS handoff $check"
