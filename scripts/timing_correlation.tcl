# The flow's timer on a finished layout, for the correlation with sign-off

proc stop {message} {
    puts "FAIL $message"
    puts "timing_correlation: could not run"
    exit 2
}

foreach name {STEP DATABASE OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
if {![file readable $::env(DATABASE)]} {
    stop "cannot read $::env(DATABASE)"
}
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl

# The flow's own extraction, as the final stage makes it
if {$::env(STEP) eq "extract"} {
    load_libraries
    load_settings
    read_db $::env(DATABASE)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(OUT)
    exit 0
}

# The final report, both corners in one session as the final stage times
# them. The top's stages take the partitions' fast views for the fast
# corner and leave the scan enable free.
if {$::env(STEP) eq "final"} {
    if {![file readable $::env(WIRES)]} {
        stop "cannot read $::env(WIRES)"
    }
    if {$::level eq "rsp_top"} {
        source $::env(FLOW_DIR)/rsp_top/corners.tcl
        load_corner_libraries FAST_MACRO_LIBS
        load_settings
        read_db $::env(DATABASE)
        read_corner_parasitics $::env(WIRES)
        time_behind_tree
    } else {
        load_corner_libraries
        load_settings
        read_db $::env(DATABASE)
        read_constraints_behind_tree $::env(SDC)
        read_corner_parasitics $::env(WIRES)
        read_constraints_behind_tree $::env(SDC)
    }
    set ::reports [file dirname $::env(OUT)]
    report_corners [file rootname [file tail $::env(OUT)]]
    exit 0
}

# One mode and corner in a session, as sign-off times them, with the
# variant's wires, reference, reconvergence credit and SRAM derate
foreach name {MODE CORNER SDC WIRES REFERENCE_WIRES CRPR SRAM_DERATE ENDS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(CORNER)
set macro_libs [dict create SS MACRO_LIBS TT TYPICAL_MACRO_LIBS FF FAST_MACRO_LIBS]
set cell_libs [dict create SS CELL_LIBS TT TYPICAL_CELL_LIBS FF FAST_CELL_LIBS]
if {![dict exists $cell_libs $corner]} {
    stop "no corner $corner"
}
set macro_variable [dict get $macro_libs $corner]
if {![info exists ::env($macro_variable)]} {
    set macro_variable MACRO_LIBS
}
set libs [concat $::env([dict get $cell_libs $corner]) $::env($macro_variable)]
foreach file [concat $libs $::env(SDC) $::env(ENDS) [expr {$::env(WIRES) eq "" ? {} : $::env(WIRES)}]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
load_settings
read_db $::env(DATABASE)
set ::sta_crpr_enabled $::env(CRPR)

# Sign-off's own reference registers, where REFERENCES names its file of
# clocks and pins. The helper defines its pick anew each time the SDC
# sources it, so the pick is replaced as that source ends. The helper's
# pick also propagates the clocks behind the tree, which this one must do
# too.
if {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
    set channel [open $::env(REFERENCES)]
    set ::signoff_references [read $channel]
    close $channel
    proc take_signoff_references {command code result operation} {
        if {![string match *sdc.tcl [lindex $command end]]} {
            return
        }
        proc ::at_mean_arrival {clock} {
            foreach other [all_clocks] {
                if {![$other is_virtual]} {
                    set_propagated_clock $other
                }
            }
            if {![dict exists $::signoff_references $clock]} {
                stop "sign-off names no reference register for $clock"
            }
            set pin [sta::find_pin [dict get $::signoff_references $clock]]
            if {$pin eq "NULL" || $pin eq ""} {
                stop "no pin [dict get $::signoff_references $clock]"
            }
            return [list -clock $clock -reference_pin $pin]
        }
    }
    trace add execution source leave take_signoff_references
}

# With REFERENCE_WIRES 0 the SDC is read on bare wires, as the final stage
# read it before its extraction counted.
if {$::env(WIRES) ne "" && $::env(REFERENCE_WIRES)} {
    read_spef $::env(WIRES)
}
read_constraints_behind_tree $::env(SDC)
if {$::env(WIRES) ne ""} {
    read_spef $::env(WIRES)
}

# The SRAMs' own 10% derate replaced by the design's 5%, to size its share
if {$::env(SRAM_DERATE) eq "plain"} {
    foreach master $::sram_master {
        set_timing_derate -early 0.95 -cell_delay [get_lib_cells */$master]
        set_timing_derate -late 1.05 -cell_delay [get_lib_cells */$master]
    }
}

set results [open $::env(OUT).part w]
puts $results "session $::env(MODE) $corner"
foreach side {max min} {
    puts $results "worst $side [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        puts $results "reference $name [get_full_name [lindex $words $at+1]] [format %.2f [mean_clock_arrival $name]]"
    }
}

# Each endpoint that sign-off timed: its slack here, or none if this timer
# leaves it untimed
set endpoints [open $::env(ENDS)]
while {[gets $endpoints line] >= 0} {
    lassign $line side name
    set object [sta::find_pin $name]
    if {$object eq "NULL" || $object eq ""} {
        set object [sta::find_port $name]
    }
    if {$object eq "NULL" || $object eq ""} {
        puts $results "end $side $name missing"
        continue
    }
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $results "end $side $name untimed"
    } else {
        puts $results "end $side $name [format %.2f $slack]"
    }
}
close $endpoints
puts $results "end"
close $results
file rename -force $::env(OUT).part $::env(OUT)
