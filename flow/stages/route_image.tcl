# Picture of a routed partition
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The rails on M1 and M2 would cover the cells, so the picture shows M3 to
# M6 over them. It is drawn from the routed DEF, before the fillers.
set options {}
foreach layer {M1 M2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$options $::env(IMAGE)
