# Reading, constraining and saving the design of a stage

set ::level $::env(LEVEL)
set ::results $::env(RESULTS_DIR)
set ::reports $::results/reports
file mkdir $::reports

proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Settings that every stage shares, then those of the level
proc load_settings {} {
    set_thread_count $::env(THREADS)
    set_dont_use $::env(LAYOUT_DONT_USE)
    uplevel #0 [list source $::env(FLOW_DIR)/$::level/setup.tcl]
}

proc open_netlist {netlist} {
    load_libraries
    load_settings
    read_verilog $netlist
    link_design $::level
    read_constraints $::env(SDC)
}

proc open_stage {stage} {
    load_libraries
    load_settings
    read_db $::results/$stage.odb
    read_constraints $::env(SDC)
}

# Reads an SDC file and stops on a name that matches nothing. The object
# queries are wrapped while the file is read: each pattern is looked up on
# its own, so a list in which one name is wrong is caught too.
set ::sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_constraints {sdc} {
    set ::sdc_unmatched {}
    foreach query $::sdc_queries {
        rename $query ::sdc_plain_$query
        proc $query {args} [string map [list QUERY $query] {
            set result [::sdc_plain_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
                return $result
            }
            set options [lrange $args 0 end-1]
            foreach pattern [lindex $args end] {
                if {![llength [::sdc_plain_QUERY {*}$options $pattern]]} {
                    lappend ::sdc_unmatched "QUERY $pattern"
                }
            }
            return $result
        }]
    }
    set status [catch {uplevel #0 [list source $sdc]} message]
    foreach query $::sdc_queries {
        rename $query {}
        rename ::sdc_plain_$query $query
    }
    if {$status} {
        error "$sdc: $message"
    }
    if {[llength $::sdc_unmatched]} {
        foreach item $::sdc_unmatched {
            puts "ERROR: $sdc: $item matches nothing"
        }
        error "$sdc names objects that do not exist"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Behind the clock tree the port budgets count from the mean clock arrival
# at the registers, which the sign-off helper finds once ::clock_tree_built
# is set, so the clock stage reads the SDC again through this.
proc read_constraints_behind_tree {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
}

# Each stage leaves an .odb for the flow and a .def for the open tools and
# sign-off, which cannot read the layout tool's database.
proc save_stage {stage} {
    write_db $::results/$stage.odb.tmp
    write_def $::results/$stage.def
    file rename -force $::results/$stage.odb.tmp $::results/$stage.odb
}

proc report_stage {stage} {
    set file $::reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    set channel [open $file]
    set lines [lrange [split [string trim [read $channel]] \n] end-3 end]
    close $channel
    puts "$stage: [join $lines {, }]"

    # worst path of each kind: ports, registers and the SRAMs
    set file $::reports/$stage.paths.txt
    set macros [get_cells -quiet -filter "ref_name == $::sram_master"]
    set registers [all_registers -cells]
    set kinds [list \
        "inputs to registers" [list -from [all_inputs] -to $registers] \
        "registers to outputs" [list -from $registers -to [all_outputs]] \
        "registers to registers" [list -from $registers -to $registers]]
    if {[llength $macros]} {
        lappend kinds "from SRAMs" [list -from $macros] "to SRAMs" [list -to $macros]
    }
    set channel [open $file w]
    close $channel
    foreach {kind options} $kinds {
        set channel [open $file a]
        puts $channel "# $kind"
        close $channel
        report_checks -path_delay max {*}$options -fields {slew capacitance fanout} -digits 1 >> $file
    }
}
