# Detailed placement stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage global_place

# The next-state cones of the registers in low_threshold_cones take the
# low-threshold cell of the same footprint, so that a late change in front
# of those registers meets setup from spare cells alone, without resizing.
# The repairs behind the tree swapped most of them back where they had
# slack, so the cone's cells are kept from the repairs.
proc build_cones_low_threshold {registers file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pending {}
    foreach name $registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no register $name"
        }
        lappend pending [[$inst findITerm D] getNet]
    }
    set seen [dict create]
    set swapped 0
    set channel [open $file w]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $seen $driver]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
        dict set seen $driver 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        set name [$master getName]
        if {[regsub {_R$} $name _L low] && [set cell [$db findMaster $low]] ne "NULL"} {
            $driver swapMaster $cell
            puts $channel "[$driver getName] $name $low"
            incr swapped
        }
        if {[string match *_L [[$driver getMaster] getName]]} {
            $driver setDoNotTouch 1
        }
    }
    close $channel
    puts "low threshold: $swapped of [dict size $seen] cells in the cones of [llength $registers] registers"
}

if {[info exists low_threshold_cones]} {
    build_cones_low_threshold $low_threshold_cones $::reports/detail_place.low_threshold.txt
}

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
check_macros $macro_orientations
check_supplies 1
finish_checks detail_place
save_stage detail_place

# Congestion is judged by a global route, which is not kept.
global_route -allow_congestion -verbose -congestion_report_file $::reports/detail_place.congestion.rpt
