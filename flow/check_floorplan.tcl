# ==============================================================================
# check_floorplan.tcl  Placed design held to the floorplan and scan plan
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_CHECK_DEF)

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL  $name"
        foreach problem [lrange $problems 0 9] { puts "      $problem" }
    } else {
        puts "PASS  $name"
    }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

lassign [box_um [[block] getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [[block] getCoreArea]] core_lx core_ly core_ux core_uy

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set problems {}
set ratio [expr {($core_uy - $core_ly) / ($core_ux - $core_lx)}]
if {abs($ratio - $aspect) > 0.02} { lappend problems "core height over width is $ratio, not $aspect" }
set area 0.0
foreach inst [[block] getInsts] { set area [expr {$area + [master_area [$inst getMaster]]}] }
set used [expr {$area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
if {$used < $utilization - 0.02 || $used > $utilization + 0.12} {
    lappend problems [format "utilization %.3f lies outside %.2f to %.2f" $used [expr {$utilization - 0.02}] [expr {$utilization + 0.12}]]
}
puts [format "      utilization %.1f %%, core %.1f x %.1f um" [expr {100 * $used}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
verdict "outline and utilization" $problems

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------
set problems {}
set previous_ux $core_lx
set previous ""
foreach column $columns {
    if {[llength $column] == 1} {
        set previous $column
        continue
    }
    lassign $column name side prefixes orient
    if {$orient eq ""} {
        set orient [expr {$side eq "east" ? "MY" : "R0"}]
    }
    set column_lx ""
    foreach prefix $prefixes {
        set inst [find_sram $prefix]
        lassign [box_um [$inst getBBox]] lx ly ux uy
        if {[$inst getOrient] ne $orient} {
            lappend problems "[$inst getName] is [$inst getOrient], not $orient as column $name with pins to the $side"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
            lappend problems "[$inst getName] leaves the core"
        }
        if {$column_lx eq ""} { set column_lx $lx }
        if {abs($lx - $column_lx) > 0.001} { lappend problems "[$inst getName] is out of its column $name" }
    }
    set gap [expr {$column_lx - $previous_ux}]
    if {$previous ne "" && $gap < [least_channel] - 0.001} {
        lappend problems [format "channel %s before %s is %.2f um, under %.2f" $previous $name $gap [least_channel]]
    }
    if {$previous eq "" && abs($gap) > 0.001} { lappend problems "$name does not abut its neighbour" }
    set previous_ux [expr {$column_lx + [column_width $column]}]
    set previous ""
}
set srams [sram_instances]
foreach first $srams {
    foreach second $srams {
        if {$first eq $second || [[$first getBBox] xMin] > [[$second getBBox] xMin]} continue
        lassign [box_um [$first getBBox]] ax1 ay1 ax2 ay2
        lassign [box_um [$second getBBox]] bx1 by1 bx2 by2
        if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict "macro columns, order and orientation" $problems

# ------------------------------------------------------------------------------
# Macro grid and supplies
# ------------------------------------------------------------------------------
# Every macro sits on the manufacturing grid with its pins on M4 tracks (a
# macro mirrored about the x axis half a track off), and
# every supply pin, of cells and macros alike, is on its net. A macro's
# supply pins must also meet a strap of that net.
set problems {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set pitch [expr {round($macro_track_pitch * [[block] getDbUnitsPerMicron])}]
foreach inst $srams {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "[$inst getName] is off the manufacturing grid" }
    set shift [expr {[$inst getOrient] in {MX R180} ? $pitch / 2 : 0}]
    if {($y - $shift) % $pitch} { lappend problems "[$inst getName] at y [microns $y] puts its pins off the M4 tracks" }
}
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {[incr open_pins] <= 5} { lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
        }
    }
}
if {$open_pins > 5} { lappend problems "[expr {$open_pins - 5}] more supply pins are open" }
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set reached 0
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax] &&
                        [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} { set reached 1; break }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} { lappend problems "[$inst getName]/[[$iterm getMTerm] getName] meets no strap of [$net getName]" }
    }
}
verdict "macro grid and supplies" $problems

# ------------------------------------------------------------------------------
# Keep-outs and rows
# ------------------------------------------------------------------------------
set problems {}
set halos {}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set halo [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
    lappend halos $halo
    set covered 0
    foreach blockage [[block] getBlockages] {
        lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
        if {$bx1 <= max($core_lx, [lindex $halo 0]) + 0.001 && $by1 <= max($core_ly, [lindex $halo 1]) + 0.001 &&
            $bx2 >= min($core_ux, [lindex $halo 2]) - 0.001 && $by2 >= min($core_uy, [lindex $halo 3]) - 0.001} {
            set covered 1
        }
    }
    if {!$covered} { lappend problems "no placement blockage covers the halo of [$inst getName]" }
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach halo $halos {
        lassign $halo hx1 hy1 hx2 hy2
        if {$lx < $hx2 - 0.001 && $hx1 + 0.001 < $ux && $ly < $hy2 - 0.001 && $hy1 + 0.001 < $uy} {
            lappend problems "[$inst getName] lies in a macro halo"
            break
        }
    }
}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach row [[block] getRows] {
        lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
        if {$rx1 < $ux + $halo_x - 0.06 && $lx - $halo_x + 0.06 < $rx2 && $ry1 < $uy && $ly < $ry2} {
            lappend problems "row [$row getName] reaches into the halo of [$inst getName]"
        }
    }
}
foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    if {$rx2 - $rx1 < $row_min - 0.001} { lappend problems "row [$row getName] is [expr {$rx2 - $rx1}] um long" }
}
verdict "halos, blockages and rows" $problems

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------
# Repair buffers join no region, so the unit's registers are the ones held.
set problems {}
set column_top 0.0
foreach inst $srams { set column_top [expr {max($column_top, [microns [[$inst getBBox] yMax]])}] }
foreach {unit place} $unit_regions {
    foreach inst [[block] getInsts] {
        if {[unit_of [$inst getName]] ne $unit || ![[$inst getMaster] isSequential]} continue
        lassign [box_um [$inst getBBox]] lx ly ux uy
        if {$place eq "north" && $ly < $column_top} {
            lappend problems "[$inst getName] lies below the north band"
        }
    }
}
verdict "unit registers in their bands" $problems

# ------------------------------------------------------------------------------
# Guided units
# ------------------------------------------------------------------------------
set spans [channel_spans]
if {[llength $guided_units]} {
    set problems {}
    foreach {unit place} $guided_units {
        lassign [dict get $spans $place] lx ux
        set count 0
        foreach inst [[block] getInsts] {
            if {[unit_of [$inst getName]] ne $unit || ![[$inst getMaster] isSequential]} continue
            incr count
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            if {$x1 < $lx - 0.001 || $x2 > $ux + 0.001} {
                lappend problems [format "%s lies at x %.1f um, outside channel %s" [$inst getName] $x1 $place]
            }
        }
        if {$count == 0} { lappend problems "$unit has no registers" }
    }
    verdict "guided unit registers in their channels" $problems
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Each planned group holds its cells within its channel or the north band,
# its gates and its clock gate's enable tied low, and its flops and clock
# gate on clk. The scan chain check below finds each flop on a chain.
proc tied_low {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

if {[llength $spare_groups]} {
    set problems {}
    set column_top 0.0
    foreach inst $srams { set column_top [expr {max($column_top, [microns [[$inst getBBox] yMax]])}] }
    set members {}
    foreach inst [[block] getInsts] {
        if {[regexp {^spare_([A-Za-z]+[0-9]+)_} [$inst getName] -> group]} { dict lappend members $group $inst }
    }
    # Spares that a metal-only change took into service are named in its
    # patch table; they keep their places but not their tied inputs.
    set in_service {}
    if {[info exists ::env(LIR_SPARE_TABLE)]} {
        set table [open $::env(LIR_SPARE_TABLE)]
        foreach line [split [read $table] \n] {
            if {[llength $line] == 3 && [string match spare_* [lindex $line 0]]} { dict set in_service [lindex $line 0] 1 }
        }
        close $table
    }
    set spares 0
    dict for {place count} $spare_groups {
        for {set index 1} {$index <= $count} {incr index} {
            set group $place$index
            if {![dict exists $members $group]} {
                lappend problems "spare group $group is missing"
                continue
            }
            set found {}
            foreach inst [dict get $members $group] {
                incr spares
                set master [[$inst getMaster] getName]
                dict incr found $master
                lassign [box_um [$inst getBBox]] x1 y1 x2 y2
                if {$place eq "north"} {
                    if {$y1 < $column_top} { lappend problems "[$inst getName] lies below the north band" }
                } else {
                    lassign [dict get $spans $place] lx ux
                    if {$x1 < $lx - 0.001 || $x2 > $ux + 0.001} { lappend problems "[$inst getName] lies outside channel $place" }
                }
                if {[string match TIELO* $master] || [dict exists $in_service [$inst getName]]} continue
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "CLK"} {
                        if {[clock_source $iterm] ne "clk"} { lappend problems "[$inst getName] is not clocked by clk" }
                        continue
                    }
                    if {[string match SDFH* $master] && $pin in {SI SE}} continue
                    if {![tied_low [$iterm getNet]]} { lappend problems "[$inst getName]/$pin is not tied low" }
                }
                if {[string match ICG* $master]} {
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                        lappend problems "spare clock gate [$inst getName] drives a branch"
                    }
                }
            }
            dict for {master planned} $spare_group_cells {
                set built [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
                if {$built != $planned} { lappend problems "spare group $group holds $built $master, not $planned" }
            }
        }
    }
    # Where the configuration asks for it, each group stands at its site
    # along its channel: its cells start in the site's row and reach at
    # most 5 um above it and one cell width beyond the group's width.
    if {$spare_group_along} {
        source flow/spares.tcl
        foreach {group x0 y0} [spare_group_sites] {
            if {![dict exists $members $group]} continue
            set low 1e9
            set high -1e9
            set west 1e9
            set east -1e9
            foreach inst [dict get $members $group] {
                lassign [box_um [$inst getBBox]] x1 y1 x2 y2
                set low  [expr {min($low, $y1)}]
                set high [expr {max($high, $y2)}]
                set west [expr {min($west, $x1)}]
                set east [expr {max($east, $x2)}]
            }
            if {$low < $y0 - 0.28 || $high > $y0 + 5.0 || $west < $x0 - 0.06 || $east > $x0 + $spare_group_width + 3.0} {
                lappend problems [format "spare group %s spans %.1f to %.1f um by %.1f to %.1f um, away from its site at %.1f %.1f um" \
                                      $group $west $east $low $high $x0 $y0]
            }
        }
    }
    set cells 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} { incr cells }
    }
    puts [format "      %d spare groups, %d spare cells, %.2f %% of %d core cells, %d in service" \
              [dict size $members] $spares [expr {100.0 * $spares / $cells}] $cells [dict size $in_service]]
    verdict "spare groups" $problems
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
set problems {}
set sides {
    in_*      west
    out_*     east
    apb_*     north
    clk       south
    rst_n     south
    scan_*    south
    test_mode south
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] lx ly ux uy
            set found [expr {$lx <= $die_lx + 0.001 ? "west" : $ux >= $die_ux - 0.001 ? "east" :
                             $ly <= $die_ly + 0.001 ? "south" : $uy >= $die_uy - 0.001 ? "north" : "inside"}]
            if {$found ne $side} { lappend problems "$name is on the $found edge, not the $side" }
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend problems "$name is on [[$box getTechLayer] getName]" }
            if {$name eq "clk" && $lx - $core_lx > $clock_pin_offset + 2.0} {
                lappend problems "clk is [expr {$lx - $core_lx}] um from the west end"
            }
        }
    }
}
verdict "pin sides and layers" $problems

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set problems {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
foreach supply {VDD VSS} {
    set layers {}
    foreach swire [[[block] findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
        }
    }
    foreach layer {M1 M5 M6 M8 M9} {
        if {![dict exists $layers $layer]} { lappend problems "$supply has no straps on $layer" }
    }
}
verdict "signals on M1 to M7, supplies up to M9" $problems

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The next flop on a chain, or whether its scan output is reached, from a net
# through any buffers and inverters that repair put in.
proc chain_step {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [list "" 1] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst 0] }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return [list "" 0]
}

set problems {}
set chained {}
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set clock [expr {$chain == $apb_chain ? "apb_clk" : "clk"}]
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        lassign [chain_step $net "scan_out\[$chain\]"] next ended
        if {$ended} break
        if {$next eq ""} {
            lappend problems "chain $chain breaks at net [$net getName]"
            break
        }
        if {[dict exists $chained [$next getName]]} {
            lappend problems "chain $chain reaches [$next getName] a second time"
            break
        }
        dict set chained [$next getName] $chain
        incr length
        if {[clock_source [$next findITerm CLK]] ne $clock} {
            lappend problems "chain $chain holds [$next getName], which is not on $clock"
        }
        foreach pattern $scan_exclude {
            if {[string match $pattern [dotted [$next getName]]]} { lappend problems "chain $chain holds [$next getName], a synchronizer's first stage" }
        }
        set net [[$next findITerm QN] getNet]
    }
    dict set lengths $chain $length
}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
    }
}
set core_lengths {}
dict for {chain length} $lengths {
    if {$chain != $apb_chain} { lappend core_lengths $length }
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] > 1.1 * [tcl::mathfunc::min {*}$core_lengths]} {
    lappend problems "core chains are unbalanced: $core_lengths"
}
puts "      chain lengths: $lengths"
verdict "scan chains" $problems

if {$failures} {
    puts "$failures check(s) failed"
    exit 1
}
puts "all floorplan checks passed"
