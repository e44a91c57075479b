# Picture of the routed top
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The rails and the M8 and M9 straps would cover the signal wires, so the
# picture shows M3 to M7. It is drawn large, as the placed picture is.
set options {}
foreach layer {M1 M2 M8 M9 V1 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(IMAGE)
