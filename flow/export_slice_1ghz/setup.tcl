# setup.tcl of the 1 GHz grade's slice: the 850 MHz slice's libraries and
# estimates, with the kit's delay cells free for hold repair
source flow/export_slice/setup.tcl
source flow/export_slice_1ghz/hold_cells.tcl
