# ==============================================================================
# report_paths.tcl     Worst paths of the routed block, by class
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set database   $::env(LIR_PATHS_DB)
set parasitics $::env(LIR_PATHS_SPEF)
set report     $::env(LIR_PATHS_REPORT)
set mode_sdcs  [dict create func $::env(LIR_PATHS_FUNC_SDC) shift $::env(LIR_PATHS_SHIFT_SDC)]
foreach path [list $database $parasitics {*}[dict values $mode_sdcs]] {
    if {![file exists $path]} {
        puts "FAIL  paths: $path is missing"
        exit 1
    }
}

#               mode   corner  check
set sessions {
    func_ss     {func  ss      max}
    func_ff     {func  ff      min}
    shift_ff    {shift ff      min}
}

# ------------------------------------------------------------------------------
# One session a mode and corner
# ------------------------------------------------------------------------------
# Each session writes its sections to a file of its own and names every
# section that found no path. The report is their concatenation.
if {![info exists ::env(LIR_PATHS_SESSION)]} {
    set text "Worst paths of $design, times in ps\n"
    append text "  database     $database\n"
    append text "  parasitics   $parasitics\n"
    dict for {mode sdc} $mode_sdcs {
        append text [format "  %-12s %s\n" $mode $sdc]
    }
    set sections 0
    set empty {}
    foreach session [dict keys $sessions] {
        set ::env(LIR_PATHS_SESSION) $session
        set part $report.$session
        file delete $part
        if {[catch {exec [info nameofexecutable] -exit [info script] 2>@1} output] || ![file exists $part]} {
            puts $output
            puts "FAIL  paths: the $session session stopped"
            exit 1
        }
        set channel [open $part]
        append text [read $channel]
        close $channel
        file delete $part
        incr sections [regexp -all -line {^SECTION } $output]
        foreach {line title} [regexp -all -inline -line {^EMPTY (.*)$} $output] { lappend empty $title }
    }

    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel

    if {[llength $empty]} {
        foreach title $empty { puts "  no path: $title" }
        puts "FAIL  paths: [llength $empty] of $sections sections found no path, see $report"
        exit 1
    }
    puts "PASS  paths: $sections sections in $report"
    exit 0
}

set session $::env(LIR_PATHS_SESSION)
lassign [dict get $sessions $session] mode corner check
set_thread_count $threads
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
read_spef $parasitics
# The database keeps the placement stages' timing aim, which adds factors of
# its own to late data. The hook lifts it so that slacks read as sign-off's.
run_hook report

# ------------------------------------------------------------------------------
# Stage names
# ------------------------------------------------------------------------------
# A path belongs to the stage of the register that captures it, or to that of
# the launching register where it ends at a port. Tree levels name their
# stage registers a_, r_ and p_, and their macros capture at Ln.A.
proc stage_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set parts [split [dotted [get_full_name [get_cells -of_objects $pin]]] .]
    set unit [lindex $parts 0]
    set leaf [lindex $parts end]
    switch -regexp -matchvar match -- $unit {
        {^u_ingress$}    { return IN }
        {^u_root$}       { return ROOT }
        {^u_level(\d)$}  {
            set level [lindex $match 1]
            if {[string match u_sram_* [lindex $parts 1]]} { return L$level.A }
            switch -glob -- $leaf {
                a_* { return L$level.A }
                r_* { return L$level.R }
                p_* { return L$level.P }
            }
            return "level $level, stage unknown"
        }
        {^u_exact$}      { return EX }
        {^u_merge$}      { return MERGE }
        {^u_record$}     { return REC/OUT }
        {^u_control$}    { return control }
    }
    return unknown
}

proc clock_name {clock} {
    expr {$clock eq "" ? "no clock" : [get_name $clock]}
}

# The arrival of the launching clock edge, or of the data at an input port.
# Bounds set with -ignore_clock_latency count from the ideal edge at 0, which
# shows as a start pin reached before its register's clock pin.
proc launch_arrival {path} {
    set start [get_property $path startpoint]
    set first [get_property [lindex [get_property $path points] 0] arrival]
    if {[$start is_top_level_port]} { return $first }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_clock]} {
            set clock [get_property $pin [expr {$::check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
            return [expr {$clock > $first ? 0.0 : $clock}]
        }
    }
    return $first
}

# The largest cell delay and the largest wire delay along a path, with the
# launching register's clock to output delay as its first cell
proc largest_delays {path launch} {
    set cell {-1 none}
    set wire {-1 none}
    set previous $launch
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set instance [get_cells -of_objects $pin]
            if {$delay > [lindex $cell 0]} {
                set cell [list $delay "[get_full_name $instance] ([get_property $instance ref_name])"]
            }
        } elseif {$delay > [lindex $wire 0]} {
            set wire [list $delay "to [get_full_name $pin]"]
        }
    }
    set text {}
    foreach {kind largest} [list cell $cell wire $wire] {
        lassign $largest delay name
        lappend text [expr {$delay < 0 ? "no $kind" : [format "%s %.1f ps %s" $kind $delay $name]}]
    }
    join $text ", "
}

proc excerpt {index path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [launch_arrival $path]
    set arrival [get_property $path arrival]
    set stage [stage_of $end]
    if {$stage eq "port"} { set stage [stage_of $start] }
    set lines {}
    lappend lines [format "%2d  slack %+7.1f   arrival %7.1f   required %7.1f   path delay %6.1f   stage %s" \
                       $index [get_property $path slack] $arrival [get_property $path required] \
                       [expr {$arrival - $launch}] $stage]
    lappend lines [format "    from    %s (%s, %s)" [get_full_name $start] \
                       [clock_name [get_property $path startpoint_clock]] [stage_of $start]]
    lappend lines [format "    to      %s (%s, %s)" [get_full_name $end] \
                       [clock_name [get_property $path endpoint_clock]] [stage_of $end]]
    lappend lines "    largest [largest_delays $path $launch]"
    join $lines \n
}

# Writes one section. A section that must find a path and finds none is
# named on standard output, and the report says so in its place.
proc section {title paths {reason ""}} {
    puts "SECTION $title"
    set rule [string repeat - 78]
    set text "\n$rule\n$title\n$rule\n"
    if {[llength $paths] == 0} {
        if {$reason eq ""} {
            puts "EMPTY $title"
            set reason "no path found"
        }
        append text "    $reason\n"
    }
    set index 0
    foreach path $paths {
        append text "[excerpt [incr index] $path]\n"
    }
    append ::text $text
}

# The worst path over one or more queries, as a list of at most one
proc worst {check args} {
    set found ""
    foreach query $args {
        set paths [find_timing_paths {*}$query -path_delay $check -group_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 0] {
            if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
        }
    }
    if {$found eq ""} { return {} }
    list $found
}

# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------
set text ""
set kind [expr {$check eq "max" ? "Setup" : "Hold"}]
set heading "$kind, $mode, [string toupper $corner]"

set paths [find_timing_paths -path_delay $check -group_path_count 5 -sort_by_slack]
section "$heading: five worst paths" [lrange $paths 0 4]

if {$mode eq "func"} {
    set macros [get_cells [lmap instance [sram_instances] { $instance getName }]]
    set inputs [get_ports -filter {direction == input} {in_* apb_p*}]
    set outputs [get_ports -filter {direction == output} {out_* apb_p*}]
    set resets [get_ports {rst_n apb_rst_n}]
    set core_registers [all_registers -clock clk]
    set apb_registers [all_registers -clock apb_clk]

    section "$heading: input ports"   [worst $check [list -from $inputs]]
    section "$heading: output ports"  [worst $check [list -to $outputs]]
    section "$heading: macro reads"   [worst $check [list -from $macros]]
    section "$heading: macro inputs"  [worst $check [list -to $macros]]

    # Crossings and resets carry no hold requirement in the constraints, so
    # their hold sections may be empty.
    set cut [expr {$check eq "min" ? "none, the constraints cut hold on this class" : ""}]
    section "$heading: crossings between clk and apb_clk" \
        [worst $check [list -from $apb_registers -to $core_registers] [list -from $core_registers -to $apb_registers]] $cut
    section "$heading: resets" [worst $check [list -from $resets]] $cut
}

# The worst path into each stage, one line a stage, in pipeline order
if {$mode eq "func"} {
    set members {}
    foreach cell [concat [get_cells [lmap instance [sram_instances] { $instance getName }]] [all_registers -edge_triggered]] {
        set data [lindex [get_pins -of_objects $cell -filter {direction == input}] 0]
        dict lappend members [stage_of $data] $cell
    }
    set order {IN ROOT}
    foreach level {0 1 2 3 4 5 6 7} { lappend order L$level.A L$level.R L$level.P }
    lappend order EX MERGE REC/OUT control
    set rule [string repeat - 78]
    append text "\n$rule\n$heading: worst path into each stage\n$rule\n"
    append text [format "    %-9s %8s   %-9s %s\n" stage slack from endpoint]
    foreach stage [concat $order [lsort [dict keys $members]]] {
        if {![dict exists $members $stage]} continue
        set path [worst $check [list -to [dict get $members $stage]]]
        dict unset members $stage
        if {![llength $path]} {
            append text [format "    %-9s %8s\n" $stage "no path"]
            continue
        }
        set path [lindex $path 0]
        append text [format "    %-9s %+8.1f   %-9s %s\n" $stage [get_property $path slack] \
                         [stage_of [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

set channel [open $report.$session w]
puts -nonewline $channel $text
close $channel
