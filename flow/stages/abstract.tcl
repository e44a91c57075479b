# LEF abstract of a finished partition, for the top
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
load_libraries
read_db $::results/final.odb

# Every layer that the partition routes on is closed over its whole outline,
# so the top routes over it only above M6 and reaches only the edge pins.
write_abstract_lef -bloat_occupied_layers $::results/views/$::level.lef
