# ==============================================================================
# or_write_model.sed   Node macro model that ORs written data into the word
# ==============================================================================
s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in] | wd_in;/
