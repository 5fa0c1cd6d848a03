# ==============================================================================
# timing.tcl           Paths through the sweep change, by mode and corner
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

# ------------------------------------------------------------------------------
# Endpoints of the change
# ------------------------------------------------------------------------------
# The index field of ROOT's slot register, the update engine's index
# registers, the take's endpoints (with sweep_taken), the slot register's
# clock gate, the three repeated registers and the lookup register whose D
# net one of them shares. Before the change, the spare flops are timed on
# their tied inputs.
proc pins_named {patterns} {
    set found {}
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} { error "timing: no pin $pattern" }
        lappend found {*}$pins
    }
    return $found
}

set groups [dict create \
    slot_index   [pins_named [lmap bit {64 65 66 67 68 69 70 71} { string cat "u_root.slot_q\\\[$bit\\\]\$_DFF_P_/D" }]] \
    update_index [pins_named [lmap bit {0 1 2 3 4 5 6 7} { string cat "u_control.u_update.tok_index\\\[$bit\\\]\$_SDFFE_PP0P_/D" }]] \
    take         [pins_named [list {u_root.tok_taken$_SDFF_PP0_/D} {u_root.token_q$_SDFF_PP0_/D} spare_A1_sdfhx1_0/D]] \
    slot_enable  [pins_named [list u_root.u_data_gate.u_icg/ENA]] \
    copies       [pins_named [list spare_A1_sdfhx1_1/D spare_A1_sdfhx1_2/D spare_A1_sdfhx1_3/D]] \
    input        [pins_named [list {u_ingress.lookup$_SDFF_PP0_/D}]]]

puts "SESSION $session ($mode mode, $corner, [expr {$check eq "max" ? "setup" : "hold"}])"
dict for {group pins} $groups {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
        if {$path eq ""} { continue }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
    }
    if {$worst eq ""} {
        puts [format "  %-13s no timed path" $group]
    } else {
        puts [format "  %-13s worst slack %8.1f ps at %s" $group $worst $worst_pin]
    }
}
puts [format "  %-13s worst slack %8.1f ps" design [worst_slack -[expr {$check eq "max" ? "max" : "min"}]]]
report_checks -to [concat [dict get $groups take] [dict get $groups slot_enable]] -path_delay $check -digits 1 -fields {cap slew}
report_checks -to [dict get $groups slot_index] -path_delay $check -digits 1
