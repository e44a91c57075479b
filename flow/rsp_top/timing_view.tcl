# Liberty view of a placed partition at one corner, for the top
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
set corner $::env(CORNER)
load_libraries
read_db $::results/$::env(VIEW_SOURCE).odb

# The SDC is read with set_driving_cell turned off, because the timing model
# would count the port driver into every arc, and at the top the real driver
# is one of the top's own cells.
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
estimate_parasitics -placement

write_timing_model -library_name ${::level}_$corner $::results/${::level}_$corner.lib
