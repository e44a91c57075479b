# Picture of a placed level
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach layer {M1 M2 M3 M4 M6} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $::env(IMAGE)
