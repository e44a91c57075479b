# LEF abstract of a placed partition, as the top sees it
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
load_libraries
read_db $::results/$::env(VIEW_SOURCE).odb

# Every layer that the partition routes on is closed over its whole outline,
# so the top routes only above M6 there, and only to the pins on the edge.
write_abstract_lef -bloat_occupied_layers $::results/$::level.lef
