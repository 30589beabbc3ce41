# ==============================================================================
# setup.tcl: libraries and parasitic estimates for the slice
# ==============================================================================

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

foreach lib $::env(LIB_$corner) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5

source flow/common.tcl
