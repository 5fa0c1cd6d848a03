# ==============================================================================
# timing.tcl           laypnr aims placement and repair at sign-off
# ==============================================================================

# Without the aim, laypnr times by plain tables and reads the select of the
# merge stage 420 ps better than it does with coupling counted.
set_signoff_aim
