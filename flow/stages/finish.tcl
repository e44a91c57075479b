# Finishing stage: fill, final database, DEF, netlist and parasitics
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
open_corner_stage detail_route

# Every gap in the rows is filled with the kit's fillers of both flavours,
# around the taps, which stay.
set filler_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend filler_cells [$master getName]
        }
    }
}
filler_placement $filler_cells
connect_supplies
check_placement -verbose
check_supplies 1
finish_checks finish
save_stage final
write_verilog -remove_cells [concat $netlist_removed_cells $filler_cells] $::results/final.v

# parasitics and the final timing
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::results/final.spef
read_corner_parasitics $::results/final.spef

# The port budgets' reference register is picked as the SDC is read, so
# the SDC is read again now that the wires count.
read_constraints_behind_tree $::env(SDC)
report_corners final
