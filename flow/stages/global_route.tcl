# Global routing stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
open_corner_stage clock
source $::env(FLOW_DIR)/$::level/clock.tcl
source $::env(FLOW_DIR)/$::level/global_route.tcl
unset_case_analysis [get_ports $scan_enable]

# The router holds back a quarter of every layer for detailed routing and
# pin access. Clock trunks run on the upper layers, as they were estimated.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_reserve
global_route -congestion_report_file $::reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route.first

# repairs on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
adopt_strip_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

# The router's extra rounds against overflow run only in a full route, and
# the incremental update left a track over in the sequencer, so the design
# is routed afresh once the repairs are in.
global_route -congestion_report_file $::reports/global_route.congestion.rpt -verbose

# checks and reports
estimate_parasitics -global_routing
report_corners global_route
check_antennas -report_file $::reports/global_route.antennas.txt
check_supplies 1
finish_checks global_route
save_stage global_route
