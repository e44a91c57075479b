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

# Fillers are taken out and put back where no new cell lands, under their
# old names.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "ECO: [llength $fillers] fillers taken out"

set nets_before {}
foreach net [$block getNets] {
    lappend nets_before [$net getName]
}

# the change
source $::env(FLOW_DIR)/$::level/eco.tcl
eco_place_new
connect_supplies

set added [llength $::eco_added]
set removed [llength $::eco_removed]
puts "ECO: $added cells added, $removed removed, [llength $::eco_touched_nets] nets changed"
puts "ECO: removed [lsort $::eco_removed]"
if {$added + $removed > $eco_cell_limit} {
    flow_failure "ECO: $added cells added and $removed removed, over the limit of $eco_cell_limit"
}

# The changed nets lose their wires here and are routed in a session of
# their own, which holds every other net as it is.
foreach net $::eco_touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# fill
set filler_masters {}
foreach entry $fillers {
    lassign $entry name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $filler_masters $master] < 0} {
        lappend filler_masters $master
    }
}
set overlapping 0
foreach new $::eco_added {
    set box [$new getBBox]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set other [$inst getBBox]
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
            [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            odb::dbInst_destroy $inst
            incr overlapping
        }
    }
}
puts "ECO: $overlapping fillers gave way to new cells"
filler_placement -prefix ECO_FILLER_ $filler_masters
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
