# rsp_top detailed routing
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/rsp_top/corners.tcl
open_top_stage global_route
read_guides $::results/global_route.guides
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::reports/detail_route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Timing is repaired again on extracted wires where the layout tool can
# route its changes.
extract_parasitics -ext_model_file $rules
time_behind_tree
hook routed_repair $setup_margin $routed_hold_margin $rules

# The database is saved before extraction, which drops the router's
# patches.
check_antennas -report_file $::reports/detail_route.antennas.txt
check_placement -verbose
check_supplies 1
finish_checks detail_route
save_stage detail_route

extract_parasitics -ext_model_file $rules
write_spef $::results/detail_route.spef
read_corner_parasitics $::results/detail_route.spef
time_behind_tree
report_corners detail_route
