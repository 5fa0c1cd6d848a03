# ==============================================================================
# lir_compact_lp.toml  Sign-off configuration of the power change
# ==============================================================================

include = ["signoff/lir_compact_lp.limits.toml", "signoff/lir_compact_lp_setup.toml"]

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------
# Written before the first sign-off run: lir_compact's 81.63 mW less 80% of
# the 45.24 mW of macro energy on edges without ce (run record r27).
[[goal]]
figure = "power_mw"
max    = 45.4
