# ==============================================================================
# image.tcl: picture of the placed slice
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The supply straps would cover the cells, and display controls need a window,
# so the straps are taken out of this session's copy of the design.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 0.08 $::env(IMAGE_FILE)
