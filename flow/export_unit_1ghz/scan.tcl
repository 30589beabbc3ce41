# scan.tcl of the 1 GHz grade's top: the 850 MHz top's stage as it stands
source flow/export_unit/scan.tcl
