# floorplan.tcl of the 1 GHz grade's slice: the 850 MHz slice's floorplan,
# with every pin where A0's stands, from the slice's committed pin order
source flow/export_slice/floorplan.tcl
