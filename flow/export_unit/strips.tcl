# ==============================================================================
# strips.tcl: port buffers fenced into the edge strips
# ==============================================================================

set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan enable is held by case analysis, which buffer_ports leaves out.
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port

# ------------------------------------------------------------------------------
# Strip fence
# ------------------------------------------------------------------------------
# Only port buffers may stand in the strips, and they may stand nowhere else.
set strips [odb::dbRegion_create $block port_strips]
$strips setRegionType EXCLUSIVE
set strip_width [expr {round($strip * $dbu)}]
set die_box [$block getDieArea]
odb::dbBox_create $strips 0 0 $strip_width [$die_box yMax]
odb::dbBox_create $strips [expr {[$die_box xMax] - $strip_width}] 0 [$die_box xMax] [$die_box yMax]
set port_buffers [odb::dbGroup_create $strips port_buffers]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} {
            $port_buffers addInst $inst
        }
    }
}
puts "strips: [llength [$port_buffers getInsts]] port buffers"
