# ==============================================================================
# lost_reset.sed       APB bridge state register without its reset
# ==============================================================================
/if (!apb_rst_n) begin/,/end else begin/{
  /state *<= A_SETTLE;/d
}
