# Options and steps of the layout tool that OpenROAD lacks, which the
# layout stages take through their hook proc

# The tree builder spends skew on data paths unless a bound is given, and
# the bound covers the reserve for routing too.
proc hook_clock_tree_options {max_skew max_slew} {
    return [list -max_skew $max_skew -max_sink_slew $max_slew]
}

# Repair on extracted wires, with the router run again on what it changed
proc hook_routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
