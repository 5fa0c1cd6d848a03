# ==============================================================================
# check_clock.tcl      Insertion delay and skew over every leaf of clk
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set max_insertion 350.0
set max_skew      80.0
set groups        {registers macros all}

set database $::env(LIR_CHECK_DB)
set parasitics $::env(LIR_CHECK_SPEF)
foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        puts "FAIL  clock: $path is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------
# Arrivals are read with one corner loaded, so the check runs itself again
# for each corner and gathers their figures. The verdict is on all leaves.
if {![info exists ::env(LIR_CHECK_CORNER)]} {
    set failed 0
    set worst_insertion 0.0
    set worst_skew 0.0
    foreach corner [dict keys $corners] {
        set ::env(LIR_CHECK_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit [info script] 2>@1} text]} {
            puts $text
            puts "FAIL  clock: the $corner session stopped"
            exit 1
        }
        foreach group $groups {
            set pattern "^GROUP $corner $group (\\S+) (\\S+) (\\d+) (\\S+) (\\S+)\$"
            if {![regexp -line $pattern $text -> insertion skew count latest earliest]} {
                puts $text
                puts "FAIL  clock: the $corner session gave no figures for $group"
                exit 1
            }
            set line [format "  %-3s %-9s  insertion %6.1f ps  skew %6.1f ps  over %4d pins  latest %s  earliest %s" \
                          $corner $group $insertion $skew $count $latest $earliest]
            if {$group eq "all"} {
                set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "pass" : "fail"}]
                if {$verdict eq "fail"} { incr failed }
                set worst_insertion [expr {max($worst_insertion, $insertion)}]
                set worst_skew [expr {max($worst_skew, $skew)}]
                set leaves $count
                append line "  $verdict"
            }
            puts $line
        }
    }
    set line [format "clock: insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f) over %d register and macro clock pins, worst of %s" \
                  $worst_insertion $max_insertion $worst_skew $max_skew $leaves [join [dict keys $corners] ", "]]
    if {$failed} {
        puts "FAIL  $line"
        exit 1
    }
    puts "PASS  $line"
    exit 0
}

set corner $::env(LIR_CHECK_CORNER)
set_thread_count $threads
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# ------------------------------------------------------------------------------
# Leaves of clk
# ------------------------------------------------------------------------------
# Clock gates sit part way up the tree and are not leaves, so they stay out.
set leaves(registers) {}
set leaves(macros) {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    if {$master in $sram_masters} {
        lappend leaves(macros) $pin
    } else {
        lappend leaves(registers) $pin
    }
}
set leaves(all) [concat $leaves(registers) $leaves(macros)]

if {[llength $leaves(registers)] < 1000} {
    puts "only [llength $leaves(registers)] register clock pins on clk"
    exit 1
}
set macro_count [llength [sram_instances]]
if {[llength $leaves(macros)] != $macro_count} {
    puts "[llength $leaves(macros)] macro clock pins on clk, where the design has $macro_count macros"
    exit 1
}

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------
# Each pin's latency is its late arrival with the sign-off derates, so the
# insertion is the latest of them and the skew their spread.
foreach group $groups {
    set earliest 1e9
    set latest -1e9
    foreach pin $leaves($group) {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "no arrival at [get_full_name $pin]"
            exit 1
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    puts [format "GROUP %s %s %.1f %.1f %d %s %s" $corner $group $latest [expr {$latest - $earliest}] \
              [llength $leaves($group)] $latest_pin $earliest_pin]
}
