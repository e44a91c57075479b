# Liberty view of a finished partition at one corner, for the top
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
set corner $::env(CORNER)
load_libraries
load_settings
read_db $::results/final.odb
read_constraints_behind_tree $::env(SDC)
read_spef $::results/final.spef
report_clock_latency -digits 1

write_timing_model -library_name ${::level}_$corner $::results/views/${::level}_$corner.lib
