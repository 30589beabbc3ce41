# floorplan.tcl of the 1 GHz grade's top: the 850 MHz top's floorplan, with
# every port where A0's stands, from the top's committed pin order
source flow/grade_pins.tcl
take_pins_from_file doc/export_unit_pins.csv
source flow/export_unit/floorplan.tcl
