# ==============================================================================
# read_port_no_valid_reset.sed: read data valid left out of reset
# ==============================================================================

s/rdata_valid <= 1'b0;/rdata_valid <= rdata_valid;/
