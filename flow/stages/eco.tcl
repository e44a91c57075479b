# Functional ECO stage on the routed database of the base revision
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/stages/eco_edits.tcl

load_corner_libraries
load_settings
read_db $::env(ECO_START)
read_constraints_behind_tree $::env(SDC)
source $::env(FLOW_DIR)/$::level/clock.tcl
source $::env(FLOW_DIR)/$::level/global_route.tcl
unset_case_analysis [get_ports $scan_enable]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_reserve
global_route -start_incremental

# the change
eco_apply_edits $::env(FLOW_DIR)/$::level/eco.tcl

# Wires of every changed net are routed again.
foreach net $::eco_touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::reports/eco.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

connect_supplies

check_antennas -report_file $::reports/eco.antennas.txt
check_placement -verbose
check_supplies 1
finish_checks eco
save_stage final
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend filler_masters [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $netlist_removed_cells $filler_masters] $::results/final.v

extract_parasitics -ext_model_file $rules
write_spef $::results/final.spef
read_corner_parasitics $::results/final.spef
read_constraints_behind_tree $::env(SDC)
report_corners eco
eco_report_endpoints $::reports/eco.endpoints.txt
