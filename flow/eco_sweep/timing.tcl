# ==============================================================================
# timing.tcl           Paths of the sweep change, by mode and corner
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

set database   $::env(LIR_SWEEP_DB)
set parasitics $::env(LIR_SWEEP_SPEF)
set session    $::env(LIR_SWEEP_SESSION)
lassign [split $session _] mode corner
set check [expr {$corner eq "ss" ? "max" : "min"}]
set sdc [expr {$mode eq "func" ? $func_sdc : "constraints/lir_shift.sdc"}]

set_thread_count $threads
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
read_db $database
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
run_hook timing
run_hook report

# ------------------------------------------------------------------------------
# Endpoints of the change
# ------------------------------------------------------------------------------
# The index field of ROOT's slot register, the take's registers, the slot
# register's clock gate and the scan inputs after the flop that sweep_taken
# follows on its chain. Before the change sweep_taken does not exist, and
# that flop shifts into the next one.
proc pins_named {patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} { error "timing: no pin $pattern" }
        lappend found {*}$pins
    }
    return $found
}

# The scan input that a flop's output reaches, through buffers and inverters
proc next_scan_input {flop} {
    set nets [list [[[[block] findInst $flop] findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [$inst getName] }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    error "timing: no scan input after $flop"
}

set hops [list [next_scan_input $::env(LIR_SWEEP_CHAIN_FLOP)]]
if {[lindex $hops 0] eq {u_root.sweep_taken$_SDFF_PP0_}} { lappend hops [next_scan_input [lindex $hops 0]] }

# sweep_taken exists only after the change, and every other pin on both
# databases, so a missing pin stops the report.
set take [list {u_root.tok_taken$_SDFF_PP0_/D} {u_root.token_q$_SDFF_PP0_/D}]
if {$::env(LIR_SWEEP_STAGE) eq "after"} { lappend take {u_root.sweep_taken$_SDFF_PP0_/D} }

set groups [dict create \
    slot_index  [pins_named [lmap bit {64 65 66 67 68 69 70 71} { string cat "u_root.slot_q\\\[$bit\\\]\$_DFF_P_/D" }]] \
    take        [pins_named $take] \
    slot_enable [pins_named [list u_root.u_data_gate.u_icg/ENA]] \
    scan_hops   [pins_named [lmap flop $hops { string cat [string map {[ \[ ] \]} $flop] /SI }]]]

puts "SESSION $session ($mode mode, $corner, [expr {$check eq "max" ? "setup" : "hold"}])"
dict for {group pins} $groups {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
    }
    if {$worst eq ""} {
        puts [format "  %-12s no timed path" $group]
    } else {
        puts [format "  %-12s worst slack %8.1f ps at %s" $group $worst $worst_pin]
    }
}
puts [format "  %-12s worst slack %8.1f ps" design [worst_slack -$check]]
report_checks -to [concat [dict get $groups take] [dict get $groups slot_enable] [dict get $groups scan_hops]] \
    -path_delay $check -digits 1 -fields {cap slew}
report_checks -to [dict get $groups slot_index] -path_delay $check -digits 1
