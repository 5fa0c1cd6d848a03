# ==============================================================================
# lir_compact_wide.toml  Sign-off configuration of the node-wide derivative
# ==============================================================================

include = ["signoff/lir_compact_wide.limits.toml", "signoff/lir_compact_wide_setup.toml"]
