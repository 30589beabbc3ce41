# ==============================================================================
# setup.tcl: libraries and parasitic estimates for the slice
# ==============================================================================

# One corner by default, SS or the one in CORNER. Repair after the tree loads
# SS for setup and FF for hold together, as named in CORNERS.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach name $::env(CORNERS) {
        foreach lib $::env(LIB_$name) {
            read_liberty -corner $name $lib
        }
    }
} else {
    foreach lib $::env(LIB_$corner) {
        read_liberty $lib
    }
}
set_dont_use $::env(DONT_USE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5

source flow/common.tcl
