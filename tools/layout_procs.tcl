# ==============================================================================
# layout_procs.tcl: the place-and-route tool's own options, behind procs that
# the layout scripts call
# ==============================================================================
# laypnr takes OpenROAD's commands and adds options of its own. The layout
# scripts in flow/ keep to OpenROAD's commands and call the procs below where
# they need one of laypnr's options. flow/common.tcl sources this file.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Global placement with a fixed seed; ARGS are OpenROAD's options.
proc global_placement_seeded {seed args} {
    global_placement {*}$args -random_seed $seed
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# A tree whose skew is bounded, since laypnr's tree builder otherwise spends
# skew on timing; ARGS are OpenROAD's options.
proc clock_tree_bounded {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# The same with a bound on the slew at the leaves.
proc clock_tree_bounded_slew {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# A bounded tree built without timing, each buffer loaded to its full rating:
# the fewest cells and, on the grade's top, the least insertion delay
# (run record K9).
proc clock_tree_least_insertion {max_skew} {
    clock_tree_synthesis -max_skew $max_skew -no_timing -load_ratio 1.0
}

# The trials of run record K9, by name
proc clock_tree_trial {name} {
    set trials {
        timing    {-max_skew 25}
        wide_skew {-max_skew 160}
        untimed   {-max_skew 25 -no_timing}
        full_load {-max_skew 25 -no_timing -load_ratio 1.0}
    }
    if {![dict exists $trials $name]} {
        error "clock tree trial: no trial named $name"
    }
    set options [dict get $trials $name]
    puts "trial: options $options"
    clock_tree_synthesis {*}$options
}

# Mean arrival of CLOCK at the registers of the block's own cells at SCENE, in ps
proc band_mean_arrival {clock scene} {
    mean_clock_arrival $clock $scene
}

# ------------------------------------------------------------------------------
# Extraction and repair
# ------------------------------------------------------------------------------
# Parasitics of the routed wires, for timing, with the platform's rules
proc extract_routed_wires {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Slew, capacitance and fanout repair that also takes the nets of ports held
# by case analysis, such as scan_en
proc repair_held_port_nets {} {
    repair_design -case_ports
}

# ------------------------------------------------------------------------------
# Reports by corner
# ------------------------------------------------------------------------------
# report_checks at one corner; ARGS are OpenROAD's options and a redirection.
proc report_checks_at {corner args} {
    report_checks -corner $corner {*}$args
}

# Worst and total negative slack at one corner: MINMAX is -max or -min.
proc slack_at {minmax corner} {
    list [sta::worst_slack $minmax -corner $corner] [sta::total_negative_slack $minmax -corner $corner]
}
