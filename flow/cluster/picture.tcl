# placement picture
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# supply wires would hide the cells, so only the macros, cells and pins are drawn.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
