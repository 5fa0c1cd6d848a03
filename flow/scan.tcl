# ==============================================================================
# scan.tcl             Flops swapped for their scan twins
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 5_pins

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [block] scan_en]
    [[block] findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The twin has the flop's pins plus SE and SI, so the flop is rebuilt under
# its own name with the same nets. SI stays open until the chains are
# stitched after placement.
set swapped {}
set kept {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        dict incr kept [$master getName]
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set region [$inst getRegion]
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create [block] $twin $name]
    if {$region ne "NULL"} { $region addInst $scan_flop }
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    dict incr swapped [$twin getName]
}
global_connect

puts "Scan swap"
dict for {master count} $swapped { puts [format "  %-28s %6d  scan" $master $count] }
dict for {master count} $kept    { puts [format "  %-28s %6d  kept" $master $count] }

save_stage 6_scan
