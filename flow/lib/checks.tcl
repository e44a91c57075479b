# Checks that stop the flow

proc flow_failure {message} {
    puts "ERROR: $message"
    set ::flow_failures [expr {[info exists ::flow_failures] ? $::flow_failures + 1 : 1}]
}

proc finish_checks {stage} {
    if {[info exists ::flow_failures] && $::flow_failures} {
        error "$stage: $::flow_failures check(s) failed"
    }
    puts "$stage: checks passed"
}

# Every endpoint timed, every input and output delayed, every register
# clocked: the timer's own check must come back empty.
proc check_constraints {stage} {
    set file $::reports/$stage.check_setup.txt
    check_setup -verbose > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        flow_failure "constraints leave paths untimed, see $file"
    }
}

# Macros fixed, inside the core, on the site grid, apart from each other
# and in an allowed orientation.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_failure "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
            flow_failure "macro $name lies outside the core"
        }
        if {([$box xMin] - $core_x0) % $site_width} {
            flow_failure "macro $name is off the site grid"
        }
        if {[$inst getOrient] ni $orientations} {
            flow_failure "macro $name is turned [$inst getOrient], not one of $orientations"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                flow_failure "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        flow_failure "no macro found"
    }
}

# Every supply pin of every instance on its supply net, and each net one
# connected grid. Until detailed placement has put the cells on the rails,
# only the grid and the fixed cells count.
proc check_supplies {legal} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 20} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        flow_failure "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        set options [expr {$legal ? "" : "-floorplanning"}]
        if {[catch {check_power_grid -net $net {*}$options -error_file $::reports/grid_$net.txt} message]} {
            flow_failure "grid of $net: $message"
        }
    }
}
