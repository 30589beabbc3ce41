# ==============================================================================
# setup.tcl: libraries and parasitic estimates for the top
# ==============================================================================

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# The slices are hardened blocks, timed by their own views.
foreach lib [concat $::env(LIB_$corner) $::env(SLICE_LIB_$corner)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

source flow/common.tcl
