# Flat timing of the responder, the top linked with every partition's netlist and parasitics

proc stop {message} {
    puts "FAIL $message"
    puts "flat_timing: could not run"
    exit 2
}

foreach name {STEP OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set out $::env(OUT)
file mkdir $out

# Placed stand-in of one level, for a look before routing: its netlist and
# the parasitics that placement estimates, laid out as sign-off leaves them.
if {$::env(STEP) eq "estimate"} {
    foreach name {LEVEL DATABASE LIBS REMOVED_CELLS RC_SCRIPT} {
        if {![info exists ::env($name)]} {
            stop "$name is not set"
        }
    }
    if {![file readable $::env(DATABASE)]} {
        stop "cannot read $::env(DATABASE)"
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    source $::env(RC_SCRIPT)
    file mkdir $out/layout $out/parasitics
    estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
    file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
    write_verilog -remove_cells $::env(REMOVED_CELLS) $out/layout/final.v
    puts "flat_timing: placed stand-in of $::env(LEVEL) in $out"
    exit 0
}

foreach name {MODE CORNER TOP LIBS NETLISTS TOP_SPEF INSTANCE_SPEFS SDC TYPICAL_ONLY CLOCKS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
foreach {instance spef} $::env(INSTANCE_SPEFS) {
    if {![file readable $spef]} {
        stop "cannot read $spef for $instance"
    }
}

# design
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach {instance spef} $::env(INSTANCE_SPEFS) {
        read_spef -path $instance $spef
    }
}
read_parasitics

# The port budgets count from the mean clock arrival at the top's own
# registers, as when the top is timed alone with the partitions' views. The
# sign-off helper would count the partitions' registers into the mean here,
# and they sit deeper in the tree, so its list of registers is narrowed as
# soon as the SDC has sourced it.
set partitions [lmap {instance spef} $::env(INSTANCE_SPEFS) {set instance}]
proc own_registers_only {command code result operation} {
    if {![string match *sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::sinks] eq ""
        || [info commands ::clock_arrival::all_sinks] ne ""} {
        return
    }
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
        set found {}
        dict for {scene pins} [::clock_arrival::all_sinks $clock] {
            dict for {pin latency} $pins {
                set name [get_full_name $pin]
                if {[lsearch -exact $::partitions [lindex [split $name /] 0]] < 0} {
                    dict set found $scene $pin $latency
                }
            }
        }
        return $found
    }
}
trace add execution source leave own_registers_only

# Only the top's SDC is read. The partitions' own constraints add nothing
# but the scan case analysis, which the top sets at its ports. Placed
# stand-ins have no clock tree yet, so their clocks stay ideal.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated && [info commands ::clock_arrival::all_sinks] eq ""} {
    stop "$::env(SDC) did not source the sign-off helper, so its port budgets have no reference"
}

# The SRAMs have only a typical view, so their arcs carry 10% more, as in
# the partitions' own constraints.
foreach cell $::env(TYPICAL_ONLY) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
}

# Loads set by the SDC count only once the parasitics are read again.
read_parasitics

# slack, in a file that is complete only once the session ends
set results [open $out/$mode.$corner.part w]
puts $results "mode $mode"
puts $results "corner $corner"
foreach {kind side} {setup max hold min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    with_output_to_variable total {report_tns -$side -digits 1}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> total]} {
        stop "no $kind slack in the timer's report"
    }
    puts $results "$kind $worst $total"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$mode.$corner.hold.rpt

# Clock arrival at the registers of each level, from the top's clock port:
# the insertion delay, and the spread that is the level's skew bound. The
# SRAMs are no sinks of the tree and are left out, as by sign-off.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}
set arrivals [dict create]
set clock_pins {}
if {$propagated} {
    set clock_pins [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins]
}
foreach pin $clock_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(TYPICAL_ONLY)} {
        continue
    }
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
        set level top
    }
    set found [arrival $pin]
    if {[llength $found]} {
        dict lappend arrivals "$level [lindex $found 0]" [lindex $found 1]
    }
}
dict for {key times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $results [format "clock %s %s %d %.1f %.1f %.1f" {*}$key [llength $times] $low $high $mean]
}
# Earliest arrival at each group of partition inputs, counted from that
# partition's mean clock arrival at its registers: the figure from which
# the inputs' minimum delays are budgeted.
set means [dict create]
dict for {key times} $arrivals {
    lassign $key level clock
    if {$level ne "top"} {
        dict set means "$level $clock" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}
foreach instance $partitions {
    set earliest [dict create]
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set port [lindex [split [get_full_name $pin] /] end]
        regsub {\[[0-9]+\]$} $port {} group
        # a pin held by case analysis, such as scan_mode, has no arrival
        if {[catch {with_output_to_variable text {report_arrival -digits 3 $pin}}]} {
            continue
        }
        foreach line [split $text \n] {
            if {![regexp {^\s*\((\S+) (\^|v)\) (r|f)\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge transition early late]} {
                continue
            }
            if {$group eq $clock || ![dict exists $means "$instance $clock"]} {
                continue
            }
            set time [expr {$early - [dict get $means "$instance $clock"]}]
            if {![dict exists $earliest $group] || $time < [dict get $earliest $group]} {
                dict set earliest $group $time
            }
        }
    }
    dict for {group time} $earliest {
        puts $results [format "input %s %s %.1f" $instance $group $time]
    }
}
# Latest hold requirement at each group of partition outputs, counted from
# that partition's mean clock arrival: the requirement of the top flop that
# takes the output, less the least delay from the pin to it, wire included.
# The pin is a hierarchical one and has no arrival of its own, so the delay
# counts from the partition's driver of it, the last point of the path
# inside the partition.
proc pin_requirement {instance pin} {
    set latest {}
    foreach through {-rise_through -fall_through} {
        with_output_to_variable text {report_checks $through $pin -path_delay min -digits 3}
        if {![regexp {(-?[0-9.]+)\s+data required time} $text -> required]} {
            continue
        }
        if {![regexp {Startpoint:[^\n]*(?:\n\s+\([^\n]*)?clocked by (\S+?)\)} $text -> clock]} {
            stop "no launching clock in the path through [get_full_name $pin]"
        }
        set driver ""
        set arrival ""
        foreach line [split $text \n] {
            if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]} {
                if {[string match $instance/* $name]} {
                    set driver $time
                }
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
                break
            }
        }
        if {$driver eq "" || $arrival eq ""} {
            stop "no driver or arrival in the path through [get_full_name $pin]"
        }
        set required [expr {$required - ($arrival - $driver)}]
        if {![llength $latest] || $required > [lindex $latest 0]} {
            set latest [list $required $clock]
        }
    }
    return $latest
}
# Ideal clocks give no mean arrival to count from.
if {$propagated} {
    foreach instance $partitions {
        set latest [dict create]
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set found [pin_requirement $instance $pin]
            if {![llength $found]} {
                continue
            }
            lassign $found required clock
            if {![dict exists $means "$instance $clock"]} {
                stop "no $clock arrival at the registers of $instance"
            }
            regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} group
            set time [expr {$required - [dict get $means "$instance $clock"]}]
            if {![dict exists $latest $group] || $time > [dict get $latest $group]} {
                dict set latest $group $time
            }
        }
        dict for {group time} $latest {
            puts $results [format "output %s %s %.1f" $instance $group $time]
        }
    }
}
close $results
file rename -force $out/$mode.$corner.part $out/$mode.$corner.txt
puts "flat_timing: $mode at $corner written to $out/$mode.$corner.txt"
exit 0
