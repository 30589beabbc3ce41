# ==============================================================================
# route.tcl: detailed route to M7 and balance on extracted wires
# ==============================================================================

read_db $::env(BUILD_DIR)/5_groute.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_HOOK)
source $::env(FLOW_DIR)/balance.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/hold.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

read_guides $::env(BUILD_DIR)/5_groute.guide

set layers $::env(TOP_BOTTOM_LAYER)-$::env(TOP_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(BUILD_DIR)/reports

proc route_details {} {
    detailed_route -bottom_routing_layer $::env(TOP_BOTTOM_LAYER) -top_routing_layer $::env(TOP_TOP_LAYER) \
        -output_drc $::env(BUILD_DIR)/reports/5_route_drc.rpt -verbose 1
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
route_details

# ------------------------------------------------------------------------------
# Slice balance on extracted wires
# ------------------------------------------------------------------------------
# The estimates of the tree's wires ran about a third over extraction, and
# more on the band's branches than on the long ones to the slices. The balance
# is made again on extracted wires, and each round's cells are routed.
for {set round 0} {$round < 8} {incr round} {
    extract_routed_wires $rules
    if {![balance_round $corners 15 25]} break
    detailed_placement
    global_route
    route_details
}

extract_routed_wires $rules
if {[balance_corners $corners 25.0]} {
    detailed_placement
    global_route
    route_details
}

# ------------------------------------------------------------------------------
# Hold on extracted wires, then setup on the wires of the hold buffers
# ------------------------------------------------------------------------------
extract_routed_wires $rules
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
hold_buffers_to_strips
detailed_placement
global_route
route_details

# Routing the hold buffers can take the last picoseconds of setup on a port
# path into a slice, which the estimate before it did not see.
extract_routed_wires $rules
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
    detailed_placement
    global_route
    route_details
}
check_antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_routed_wires $rules
check_slice_offsets $corners 30.0
report_stage 5_route

global_connect
check_supplies

write_db $::env(BUILD_DIR)/5_route.odb
