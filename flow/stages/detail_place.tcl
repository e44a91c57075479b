# Detailed placement stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage global_place

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
check_macros $macro_orientations
check_supplies 1
finish_checks detail_place
save_stage detail_place

# Congestion is judged by a global route, which is not kept.
global_route -allow_congestion -verbose -congestion_report_file $::reports/detail_place.congestion.rpt
