# Slow and fast corners for the stages from the clock tree on

# Setup is repaired at the slow corner and hold at both. The SRAMs have a
# typical view only, which serves both corners under the SDC's extra derate.
# At the top the macros are the partitions, whose fast views are named in
# FAST_MACRO_LIBS.
proc load_corner_libraries {{fast_macro_libs MACRO_LIBS}} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(CELL_LIBS) {
        read_liberty -corner slow $lib
    }
    read_macro_views slow $::env(MACRO_LIBS) BUDGET_MACRO_LIBS
    foreach lib $::env(FAST_CELL_LIBS) {
        read_liberty -corner fast $lib
    }
    read_macro_views fast $::env($fast_macro_libs) FAST_BUDGET_MACRO_LIBS
}

# Where the make include names budget views of the partitions, they are the
# early libraries of the corner and the partitions' own views the late ones,
# so that hold is repaired to the partitions' hold budgets and setup is timed
# as before.
proc read_macro_views {corner views budgets} {
    if {![info exists ::env($budgets)] || $::env($budgets) eq ""} {
        foreach lib $views {
            read_liberty -corner $corner $lib
        }
        return
    }
    foreach lib $views {
        read_liberty -corner $corner -max $lib
    }
    foreach lib $::env($budgets) {
        read_liberty -corner $corner -min $lib
    }
}

# A stage behind the tree, with the port budgets counted from the mean clock
# arrival at the registers
proc open_corner_stage {stage} {
    load_corner_libraries
    load_settings
    read_db $::results/$stage.odb
    read_constraints_behind_tree $::env(SDC)
}

# The layout tool's own options and steps come from its hook file, where the
# make include names one. Another tool runs the stages without them.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc hook {name args} {
    if {[info commands ::hook_$name] eq ""} {
        return {}
    }
    return [::hook_$name {*}$args]
}

proc report_text {command} {
    with_output_to_variable text $command
    return $text
}

# The timer sees an extraction only once its SPEF is read. Sign-off times
# every corner on one extraction, so the same file is read for each.
proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Setup and hold of each corner, clock skew and latency
proc report_corners {stage} {
    set summary {}
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} kind {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%-5s %-5s worst %7.1f ps  total %9.1f ps" $corner $kind $worst $total]
            lappend summary [format "%s %s %.1f (%.1f)" $corner $kind $worst $total]
        }
    }
    set channel [open $::reports/$stage.corners.txt w]
    puts $channel [join $lines \n]
    puts $channel ""
    foreach corner {slow fast} {
        puts $channel "# $corner"
        puts $channel [report_text [list report_clock_skew -scenes $corner -digits 1]]
        puts $channel [report_text [list report_clock_latency -scenes $corner -digits 1]]
    }
    foreach side {max min} {
        puts $channel [report_text [list report_checks -path_delay $side -group_path_count 5 \
            -fields {slew capacitance fanout} -digits 1]]
    }
    puts $channel [report_text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]]
    puts $channel [report_text report_design_area]
    close $channel
    puts "$stage: [join $summary {, }]"
}

# Buffers that a repair put into a pin-access strip sit in front of an
# SRAM input and join the strip's group; without it the legalizer moved
# them out, up to 36 um from their pin.
proc adopt_strip_buffers {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        if {![string match *_strip [$region getName]]} continue
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr adopted
            }
        }
    }
    puts "strip buffers adopted: $adopted"
}
