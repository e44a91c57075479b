# Picture of the ECO's cells in the bank: the SRAMs and the spare cells
# that the ECO used only, since the picture cannot highlight them among the
# others
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set used [dict create]
set channel [open $::env(SPARES)]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "used"} {
        dict set used [lindex $line 1] 1
    }
}
close $channel

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $used [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(IMAGE)
