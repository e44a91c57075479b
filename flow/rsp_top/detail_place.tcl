# rsp_top detailed placement, with setup repair on the placed wires
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage global_place

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold waits for the clock tree, since with ideal clocks it only sees the
# bus reset's removal check, which the tree's insertion delay changes.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
connect_supplies
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
check_macros $macro_orientations
check_supplies 1
finish_checks detail_place
save_stage detail_place
write_verilog -remove_cells $netlist_removed_cells $::results/detail_place.v

# Congestion is judged by a global route, which is not kept.
global_route -allow_congestion -verbose -congestion_report_file $::reports/detail_place.congestion.rpt
