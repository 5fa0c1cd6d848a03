# ==============================================================================
# gates.tcl            SRAM clock gates beside the macro clock pins
# ==============================================================================

source flow/spares.tcl

# ------------------------------------------------------------------------------
# Gate sites
# ------------------------------------------------------------------------------
# Each gate takes the free site nearest to its macro's clock pin in the row
# pieces that start at the macro's halo on the pin side, and is locked there
# before global placement, so that the macro branch ends at the gate and the
# gated net stays a few microns long. The gate takes the tree's clock gate
# master first, because the tree stage would widen a locked gate in place
# over the end cap beside it.
proc place_macro_gates {pairs} {
    set dbu [[block] getDbUnitsPerMicron]
    set taken [placed_spans]
    foreach {gate macro} $pairs {
        $gate swapMaster [find_master $::clock_gate]
        set pin [[$macro findITerm clk] getBBox]
        set pin_x [microns [$pin xCenter]]
        set pin_y [microns [$pin yCenter]]
        set macro_box [$macro getBBox]
        set macro_lx [microns [$macro_box xMin]]
        set macro_ux [microns [$macro_box xMax]]
        set east [expr {$pin_x > ($macro_lx + $macro_ux) / 2}]
        set width [microns [[$gate getMaster] getWidth]]

        set best ""
        foreach row [[block] getRows] {
            set box [$row getBBox]
            set row_lx [microns [$box xMin]]
            set row_ux [microns [$box xMax]]
            set row_y [microns [$box yMin]]
            set row_dy [microns [$box dy]]
            if {abs($row_y + $row_dy / 2 - $pin_y) > 4 * $row_dy} continue
            if {$east && ($row_lx < $macro_ux - 1e-6 || $row_lx > $macro_ux + $::halo_x + 0.5)} continue
            if {!$east && ($row_ux > $macro_lx + 1e-6 || $row_ux < $macro_lx - $::halo_x - 0.5)} continue

            set site [microns [[$row getSite] getWidth]]
            set row_taken [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            set steps [expr {int(floor(($row_ux - $row_lx - $width) / $site + 1e-6))}]
            for {set step 0} {$step <= $steps} {incr step} {
                set x [expr {$east ? $row_lx + $step * $site : $row_lx + ($steps - $step) * $site}]
                set clear 1
                foreach span $row_taken {
                    lassign $span lx ux
                    if {$x < $ux - 1e-6 && $lx < $x + $width - 1e-6} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $row_dy / 2 - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $x $row_y] }
                break
            }
        }
        if {$best eq ""} { error "no free site beside the clock pin of [$macro getName]" }

        lassign $best distance row x y
        $gate setOrient [$row getOrient]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus LOCKED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        puts [format "  %-36s at %7.2f %7.2f um, %.2f um from the clock pin of %s" \
                  [$gate getName] $x $y $distance [$macro getName]]
    }
}
