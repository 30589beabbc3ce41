# ==============================================================================
# setup.tcl: libraries and parasitic estimates for the top
# ==============================================================================

# Placement is timed at SS alone. From the clock tree on, CORNERS loads SS and
# FF together, so that setup is repaired at SS and hold at FF in one session.
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set corner [lindex $corners 0]

# The slices are hardened blocks, timed by their own views.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach name $corners {
    foreach lib [concat $::env(LIB_$name) $::env(SLICE_LIB_$name)] {
        if {[llength $corners] > 1} {
            read_liberty -corner $name $lib
        } else {
            read_liberty $lib
        }
    }
}
set_dont_use $::env(DONT_USE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

source flow/common.tcl
