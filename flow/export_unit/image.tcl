# ==============================================================================
# image.tcl: picture of the placed top
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(DEF_FILE)

# Cells and slices without the grid and the five thousand pin shapes
save_image -resolution 0.25 \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE_FILE)
