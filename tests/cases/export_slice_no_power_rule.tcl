# ==============================================================================
# export_slice_no_power_rule.tcl: VDD rule lost from the floorplan
# ==============================================================================

read_db $::env(GOOD_DB)

clear_global_connect
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

write_db $::env(BAD_DB)
