read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and pins only, since the supply straps would hide the placement
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 480}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
