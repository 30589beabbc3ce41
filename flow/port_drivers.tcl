# ==============================================================================
# port_drivers.tcl: output ports driven from outside the port strips
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set region [$block findRegion port_strips]
if {$region eq "NULL"} {
    error "port_drivers: no port_strips region in $::env(DEF)"
}
set strips [$region getBoundaries]

# A driver counts as in a strip when its whole cell lies inside one.
proc in_strips {box strips} {
    foreach strip $strips {
        if {[$box xMin] >= [$strip xMin] && [$box xMax] <= [$strip xMax]} {
            return 1
        }
    }
    return 0
}

set inside 0
set outside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[in_strips [[$iterm getInst] getBBox] $strips]} {
            incr inside
        } else {
            lappend outside [$bterm getName]
        }
    }
}
puts "port drivers: $inside outputs driven in the strips, [llength $outside] from the core"
puts "port drivers from the core: [join [lsort -dictionary $outside] { }]"
