# ==============================================================================
# config.tcl           Settings of the grade after the sweep change
# ==============================================================================

source flow/fast/config.tcl

# The root net below level 5's clock gate spanned more than 60 um and took
# the trunk rule, and the router tapered it to the default width on M7 near
# a buffer's pin, which broke M7's rule that every shape be a rectangle. The
# nets below a unit's clock gate are short enough without the rule, as the
# grade's leaf nets are.
set trunk_rule_on_gated 0
