# Mean clock insertion of a finished partition at one corner, from its clock
# pin to its registers, for each clock slew at that pin
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
set corner $::env(CORNER)
load_libraries
load_settings
read_db $::results/final.odb
read_constraints_behind_tree $::env(SDC)
read_spef $::results/final.spef

# The SRAMs are no sinks of the register tree, as in flat timing.
set block [ord::get_db_block]
set pins {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "no register clock pins in $::level"
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
}

set lines [list "# mean rising clock arrival at the registers of $::level from its clock pin, $corner corner (ps)" \
    "registers [llength $pins]"]
foreach slew {0 5 10 20 40 80 160 320} {
    set_input_transition $slew $clock_ports
    set sum 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    lappend lines [format "slew %g %.2f" $slew [expr {$sum / [llength $pins]}]]
}
set channel [open $::env(INSERTION) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
