# Picture of a level's spare cells: the macros and the spares only, since
# the picture cannot highlight them among the others
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(IMAGE)
