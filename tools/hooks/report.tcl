# ==============================================================================
# report.tcl           laypnr reports timing without its sign-off aim
# ==============================================================================

# The aim is kept in the database from placement on, and adds laypnr's own
# factors to late data (about 90 ps more delay on the worst path at SS).
# Lifted, slacks agree with the sign-off timer's within a few ps.
set_signoff_aim -off
