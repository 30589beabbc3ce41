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
global_placement -timing_driven -density $density -random_seed $seed

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan.tcl
check_endpoints $::env(SDC_FILE)

global_placement -incremental -timing_driven -density $density -random_seed $seed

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

# Grant loop, from the head entries and the sequencer's state into the
# sequencer, which must keep 235 ps of setup slack for the B0 room check
set sequencer [get_cells -quiet u_sequencer*]
set loop [concat [get_cells -quiet g_head*] $sequencer]
report_checks -path_delay max -from $loop -to $sequencer -group_path_count 5 -format end
report_checks -path_delay max -from $loop -to $sequencer -digits 1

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
