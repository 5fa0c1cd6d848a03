# ==============================================================================
# check_clock.tcl      Insertion delay and skew of clk at every corner
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set max_insertion 350.0
set max_skew      80.0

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
# for each corner and gathers their figures.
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
        if {![regexp -line {^CORNER (\S+) insertion (\S+) skew (\S+) pins (\d+)$} $text -> name insertion skew count]} {
            puts $text
            puts "FAIL  clock: the $corner session gave no figures"
            exit 1
        }
        set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "pass" : "fail"}]
        if {$verdict eq "fail"} { incr failed }
        set worst_insertion [expr {max($worst_insertion, $insertion)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        puts [format "  %-3s insertion %6.1f ps  skew %6.1f ps  over %d register clock pins  %s" $corner $insertion $skew $count $verdict]
    }
    set line [format "clock: insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), worst of %s" \
                  $worst_insertion $max_insertion $worst_skew $max_skew [join [dict keys $corners] ", "]]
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
# Register clock pins
# ------------------------------------------------------------------------------
# Registers only: the macros hang on leaves of the register tree, and clock
# gates sit part way up it.
set pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend pins $pin
}
if {[llength $pins] < 1000} {
    puts "only [llength $pins] register clock pins on clk"
    exit 1
}

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------
# Each pin's latency is its late arrival with the sign-off derates, so the
# insertion is the latest of them and the skew their spread.
set earliest 1e9
set latest -1e9
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "no arrival at [get_full_name $pin]"
        exit 1
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "CORNER %s insertion %.1f skew %.1f pins %d" $corner $latest [expr {$latest - $earliest}] [llength $pins]]
