# place.tcl of the 1 GHz grade's slice: the 850 MHz slice's stage, with the
# chains' ends left to the grade's restitch after the clock tree
set scan_output_buffer ""
source flow/export_slice/place.tcl
