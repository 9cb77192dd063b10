# Picture of the routed layout, without the rails and the upper grid
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in {M1 V1 M8 V7 M9 V8 Pad}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width 600 {*}$options $::env(IMAGE)
