read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# supply straps and the bump landings would hide the cells and signal
# wires, so they are left out.
save_image -resolution 0.75 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
