# strips.tcl of the 1 GHz grade's top: the 850 MHz top's port buffers and
# strips, with every port buffer held but those of the scan outputs
source flow/export_unit/strips.tcl

# Setup repair may take out a buffer that it finds in the way, and in run K8
# it took out pd_gol_ready's, so that the port met logic directly; the plan
# puts a buffer for each top port in the strips. Every port buffer and the
# scan enable's are held as they stand, but those of the scan outputs: in run
# K9a, with all of them held, the worst setup paths were scan outputs from the
# slices on the half-period scan budget (scan_out[3] -5.5 ps, its held BUFx2
# 50.5 ps), and nothing else was under +11 ps.
set held 0
foreach inst [$port_buffers getInsts] {
    set scan_output 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    set scan_output 1
                }
            }
        }
    }
    if {!$scan_output} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach inst [$block getInsts] {
    if {[string match scan_en_port* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "strips: $held port buffers held, those of the scan outputs free"
