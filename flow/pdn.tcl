# ==============================================================================
# pdn.tcl              Power grid from M1 rails to the M9 mesh
# ==============================================================================

source flow/config.tcl
source flow/util.tcl

open_stage 3_tapcells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The rails are doubled on M2, as the cells' own M1 rails are 18 nm wide.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {grid strap} $straps {
    if {$grid ne "core"} continue
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The macros' supply pins run east to west on M4 over their whole width, so
# dense M5 straps over each macro pick them up and join the M6 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
foreach {grid strap} $straps {
    if {$grid ne "sram"} continue
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 4_pdn
