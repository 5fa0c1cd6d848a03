# ==============================================================================
# lir_compact_wide_fast.toml  Sign-off configuration of the 1.3 GHz grade of
#                      the node-wide derivative
# ==============================================================================

include = ["signoff/lir_compact_wide_fast.limits.toml", "signoff/lir_compact_wide_fast_setup.toml"]
