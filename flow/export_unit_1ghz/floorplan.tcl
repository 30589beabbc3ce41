# floorplan.tcl of the 1 GHz grade's top: the 850 MHz top's floorplan, with
# every port where A0's stands, from the top's committed pin order
source flow/export_unit/floorplan.tcl
