# Detailed routing stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
open_corner_stage global_route
source $::env(FLOW_DIR)/$::level/clock.tcl
unset_case_analysis [get_ports $scan_enable]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::reports/detail_route.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Timing is repaired again on extracted wires where the layout tool can
# route its changes.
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
read_constraints_behind_tree $::env(SDC)
report_corners detail_route
