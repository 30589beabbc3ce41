# ==============================================================================
# place.tcl: placement, scan stitching and first timing of the top
# ==============================================================================

read_db $::env(BUILD_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
read_checked_sdc $::env(SDC_FILE)
check_macros

set seed $::env(TOP_SEED)
set density 0.60

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------
global_placement_seeded $seed -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan.tcl
check_endpoints $::env(SDC_FILE)

global_placement_seeded $seed -incremental -timing_driven -density $density

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Grant loop, from every register of its state to every other. It must keep
# 235 ps of setup slack for the B0 room check.
set loop_state [get_cells [list u_sequencer.credit* u_sequencer.headroom* u_sequencer.match* \
    u_sequencer.next_seq* u_sequencer.base* g_head*.u_head.read_ptr* g_head*.u_head.occupied* \
    g_head*.u_head.head_count* g_head*.u_head.head_record_count* g_head*.u_head.head_over* \
    u_order_list.full*]]
report_checks -path_delay max -from $loop_state -to $loop_state -group_path_count 5 -format end
report_checks -path_delay max -from $loop_state -to $loop_state -digits 1
set loop_path [find_timing_paths -from $loop_state -to $loop_state -path_delay max]
puts [format "grant loop slack %.1f ps over %d registers" [get_property $loop_path slack] [llength $loop_state]]

# Sequencer links, slice to band and back
report_checks -path_delay max -from [get_pins u_slice*/seq_*] -group_path_count 3 -digits 1
report_checks -path_delay max -to [get_pins u_slice*/seq_*] -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
