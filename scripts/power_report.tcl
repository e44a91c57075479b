# Power of a level or of the whole block at a given activity, each instance written out for grouping

proc stop {message} {
    puts "FAIL $message"
    puts "power_report: could not run"
    exit 2
}

# The timer ends a script that raises an error with status 1, which would
# read as a failed check, so the body runs again under catch and any error
# ends with status 2.
if {![info exists ::power_report_body]} {
    set ::power_report_body 1
    if {[catch {source [info script]} message]} {
        stop $message
    }
    exit 0
}

foreach name {OUT NAME TOP LIBS NETLISTS TOP_SPEF INSTANCE_SPEFS SDC ACTIVITY_KIND ACTIVITY} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set prefix $::env(OUT)/$::env(NAME)
file mkdir $::env(OUT)
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC) $::env(ACTIVITY)] {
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

# Loads and drivers of the ports come from the level's SDC, and the clocks
# are propagated through the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(INSTANCE_SPEFS) {
    read_spef -path $instance $spef
}

# activity
switch $::env(ACTIVITY_KIND) {
    vcd {
        if {![info exists ::env(SCOPE)]} {
            stop "SCOPE is not set"
        }
        read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
    }
    signoff {
        # sign-off's workload activity, a list of pin densities and duties
        namespace eval ::so {}
        source $::env(ACTIVITY)
    }
    default {
        stop "ACTIVITY_KIND is $::env(ACTIVITY_KIND), not vcd or signoff"
    }
}

# Pins that the activity leaves out get the timer's propagated estimate,
# which is no measurement, so a run below the share fails.
set minimum [expr {[info exists ::env(MIN_ANNOTATED_PCT)] ? $::env(MIN_ANNOTATED_PCT) : 95.0}]
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set total 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        incr total $count
        if {$source ne "unannotated"} {
            incr annotated $count
        }
    }
}
if {$total == 0} {
    puts $annotation
    stop "no activity annotation summary from the timer"
}
set share [expr {100.0 * $annotated / $total}]
set summary [open $prefix.activity.txt w]
puts $summary $annotation
puts $summary [format "annotated %d of %d pins, %.1f %%" $annotated $total $share]
close $summary

# power of the design and of each leaf instance
report_power -digits 6 > $prefix.power.rpt
set table [open $prefix.instances.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage sum
    puts $table [format "%s\t%s\t%.9g\t%.9g\t%.9g\t%.9g" [get_full_name $instance] \
        [get_property $instance ref_name] $internal $switching $leakage $sum]
    incr count
}
close $table
file rename -force $prefix.instances.part $prefix.instances.tsv
puts [format "power_report: %d instances of %s, activity on %.1f %% of %d pins, in %s.instances.tsv" \
    $count $::env(TOP) $share $total $prefix]
if {$share < $minimum} {
    puts [format "FAIL activity on %.1f %% of the pins, below %.1f %%" $share $minimum]
    exit 1
}
exit 0
