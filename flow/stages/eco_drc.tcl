# Design rules over the whole die of a spliced ECO layout
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_thread_count $::env(THREADS)
read_def $::env(ECO_CHECK_DEF)

set report $::reports/eco.drc.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    flow_failure "eco_drc: no report written"
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_drc: $violations violations over the die"
finish_checks eco_drc
