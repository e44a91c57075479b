# Picture of the placed top, without the power grid. It is drawn at three
# times the width of the picture in runs/, because cells smaller than a
# pixel are left out of the drawing.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Blockages/Placement true]
save_image -width 2400 {*}$options $::env(IMAGE)
