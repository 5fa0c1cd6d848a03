# ==============================================================================
# picture.tcl          Layout picture from a DEF
# ==============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(LIR_PICTURE_DEF)

# The supply mesh hides the cells, so only signal layers are drawn.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LIR_PICTURE)
