# rsp_top fill and the final layout
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/rsp_top/corners.tcl
open_top_stage detail_route

filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies 1
finish_checks final

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells [concat $netlist_removed_cells $fill_cells] $::results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::results/final.spef
read_corner_parasitics $::results/final.spef
time_behind_tree
report_corners final
