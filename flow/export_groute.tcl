# ==============================================================================
# export_groute.tcl    Globally routed layout as DEF, with its routability
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 11_groute
set_routing_layers -signal $route_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Routability
# ------------------------------------------------------------------------------
# The router's own check comes as a hook. Without one there is no verdict, and
# the export stops before it writes the DEF, so that make tries again.
set reports $build_dir/reports
file mkdir $reports
set routability_report $reports/routability.rpt
file delete $routability_report
run_hook routability
if {![info exists routable]} {
    error "no routability check ran: LIR_HOOK_ROUTABILITY names none"
}
puts "Routability at global route: [expr {$routable ? "clean" : "not clean"}] ($routability_report)"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
write_def $build_dir/lir_groute.def
