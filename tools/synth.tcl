# ==============================================================================
# synth.tcl: synthesis of one level at the slow corner
# ==============================================================================
# Words: TOP NETLIST SDC RTL...

lassign $argv top netlist sdc
set rtl [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their names and polarity and none is merged, so that the
# layout's scan swap, the RTL checks and the equivalence proof see every one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first file sets the units, so the SRAM's view comes last.
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated by their wrapper and stay as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -goal balanced
write_netlist -flat $netlist

report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 10 -format end
