# ==============================================================================
# taps.tcl: rows beside the slices and their taps
# ==============================================================================

# Rows stop short of the slices to keep their edge pins reachable.
cut_rows -halo_width_x 0.864 -halo_width_y 0.54

# The strips and channels are narrow row segments beside the slices, which the
# stock tap placement leaves bare, so every segment gets taps of its own.
place_row_taps TAPCELL_ASAP7_75t_R 25
