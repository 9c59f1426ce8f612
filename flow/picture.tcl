# Small picture of the placed layout (OpenROAD, offscreen)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, regions and blockages; the TopMetal1 stripes would hide them
save_image -width 800 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE)
