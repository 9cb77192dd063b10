# Picture of the placed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "M8"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width 700 {*}$options $::env(IMAGE)
