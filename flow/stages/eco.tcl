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
unset_case_analysis [get_ports $scan_enable]
set block [ord::get_db_block]

set nets_before {}
foreach net [$block getNets] {
    lappend nets_before [$net getName]
}

# the change
eco_apply_edits $::env(FLOW_DIR)/$::level/eco.tcl

# The changed nets lose their wires here and are routed in a session of
# their own, which holds every other net as it is.
foreach net $::eco_touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

connect_supplies

check_placement -verbose
check_supplies 1
finish_checks eco_edits
write_def $::results/eco_patched.def

# changed and removed nets
set nets_after [dict create]
foreach net [$block getNets] {
    dict set nets_after [$net getName] 1
}
set channel [open $::results/eco_nets.txt w]
foreach net $::eco_touched_nets {
    puts $channel "route [$net getName]"
}
foreach name $nets_before {
    if {![dict exists $nets_after $name]} {
        puts $channel "removed $name"
    }
}
close $channel
