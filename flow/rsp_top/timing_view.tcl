# Liberty view of a placed partition at one corner, for the top
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
set corner $::env(CORNER)
load_libraries
read_db $::results/$::env(VIEW_SOURCE).odb

# The port drivers stay out of the view. The timing model would count the
# driving cell into every arc, and at the top the real driver is a cell of
# the top's own.
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
estimate_parasitics -placement

write_timing_model -library_name ${::level}_$corner $::results/${::level}_$corner.lib
