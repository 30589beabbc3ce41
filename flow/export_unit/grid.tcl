# ==============================================================================
# grid.tcl: M7 to M9 grid of the top, joined to the slices' M6 pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# The M7 pairs repeat about every 10.8 um. The first and last pair stand 4 um
# in from the die edge, near the middle of the 10 um port-buffer strips, since
# with the pair at the edge the hold buffers along the strips' inner edge
# dropped 2.5% through 8 um of M2 rail. M8 and M9 carry the current of the
# chip's bumps (50 um grid, 16 um pads): 2 um straps every 3.125 um, so that
# every pad covers two or three straps of its net. The M9 straps are the
# top's supply pins.
set m7_width   0.544
set m7_spacing 0.500
set m7_offset  4.000
set m7_span    [expr {$die_width - 2 * $m7_offset - 2 * $m7_width - $m7_spacing}]
set m7_pitch   [expr {$m7_span / round($m7_span / 10.8)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 2.160
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 4.6875

# pdngen's own via arrays break the deck's cut spacing on V6 and on V8, so
# both are given a wider cut pitch. On V8 a sparse array keeps the via count
# of the dense M8 and M9 crossings down.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.5 0.5}

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------
# The slices' supply pins are their M6 straps, which the top's M7 crosses.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells export_slice \
    -halo {0.864 0.54 0.864 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
