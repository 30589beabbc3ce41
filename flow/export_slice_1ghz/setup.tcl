# setup.tcl of the 1 GHz grade's slice: the 850 MHz slice's libraries and
# estimates, with the kit's delay cells free for hold repair
source flow/export_slice/setup.tcl
source flow/export_slice_1ghz/hold_cells.tcl

# Repair aims under the Liberty's 320 ps slew limit by 10%, since in the
# grade's first whole run (S13a) 53 scan-enable pins behind one BUFx3 came to
# 339 ps at SS on extracted wires, where the estimate had met the limit.
# The floorplan stage reads this before its netlist and repairs nothing.
if {[ord::get_db_block] ne "NULL"} {
    set_max_transition 290 [current_design]
}
