# rsp_top global routing, with the repairs on the global routes
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/rsp_top/corners.tcl
open_top_stage clock
estimate_parasitics -placement
time_behind_tree

# The partitions' abstracts close M1 to M6 over their outlines, so the top's
# signals cross them on M7 alone and keep to the channels below it.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_reserve
global_route -congestion_report_file $::reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
time_behind_tree
report_corners global_route.first

# Repairs on the global routes. repair_design is left out: on these routes
# it buffered about 3,400 nets at and over the partitions that met their
# limits, and gained no slack. The repair after detailed routing mends the
# few nets still over a limit.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::reports/global_route.congestion.rpt

# The incremental update left a track of overflow where repair buffers
# crowd a bank's ACK pins, and the router's extra rounds run only in a full
# route, which takes seconds here.
global_route -congestion_report_file $::reports/global_route.congestion.rpt -verbose

# checks and reports
estimate_parasitics -global_routing
time_behind_tree
report_corners global_route
check_antennas -report_file $::reports/global_route.antennas.txt
check_macros $macro_orientations
check_supplies 1
finish_checks global_route
save_stage global_route
write_guides $::results/global_route.guides
