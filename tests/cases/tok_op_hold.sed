# ==============================================================================
# tok_op_hold.sed      Token opcode bit 0 cleared while no command starts
# ==============================================================================
/tok_index   <= command_index;/{
n
s/^    end$/    end else begin\n      tok_op[0]   <= 1'b0;\n    end/
}
