# Slow and fast corners of the top, with each partition's view of that corner

proc open_top_stage {stage} {
    load_corner_libraries FAST_MACRO_LIBS
    load_settings
    read_db $::results/$stage.odb
}

# The port budgets count from a reference register picked as the SDC is read,
# the one nearest the mean arrival by the parasitics then loaded. The SDC is
# therefore read again whenever the parasitics change, as sign-off reads it
# on its own extraction. The scan enable stays free, so that repairs see the
# shift paths too.
proc time_behind_tree {} {
    read_constraints_behind_tree $::env(SDC)
    unset_case_analysis [get_ports $::scan_enable]
}
