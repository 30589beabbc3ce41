# floorplan.tcl of the 1 GHz grade's slice: the 850 MHz slice's floorplan,
# with every pin where A0's stands, from the slice's committed pin order
source flow/grade_pins.tcl
take_pins_from_file doc/export_slice_pins.csv
source flow/export_slice/floorplan.tcl
