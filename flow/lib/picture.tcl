read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and pins only, since the supply straps would hide the placement
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
