# Final database, netlist and parasitics of an ECO, read from its spliced DEF
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/stages/eco_edits.tcl

load_corner_libraries
load_settings
read_def $::env(ECO_FINAL_DEF)
read_constraints_behind_tree $::env(SDC)
source $::env(FLOW_DIR)/$::level/clock.tcl
unset_case_analysis [get_ports $scan_enable]

set filler_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend filler_cells [$master getName]
        }
    }
}

check_antennas -report_file $::reports/eco.antennas.txt
check_placement -verbose
check_supplies 1
finish_checks eco
write_db $::results/final.odb.tmp
write_verilog -remove_cells [concat $netlist_removed_cells $filler_cells] $::results/final.v

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::results/final.spef
read_corner_parasitics $::results/final.spef
read_constraints_behind_tree $::env(SDC)
unset_case_analysis [get_ports $scan_enable]
report_corners eco
eco_report_endpoints $::reports/eco.endpoints.txt
file rename -force $::results/final.odb.tmp $::results/final.odb
