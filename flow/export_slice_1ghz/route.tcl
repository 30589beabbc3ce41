# ==============================================================================
# route.tcl of the 1 GHz grade's slice: the 850 MHz slice's stage as it stands
# ==============================================================================
source flow/export_slice/route.tcl
