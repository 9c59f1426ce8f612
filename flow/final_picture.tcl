# Small picture of the routed layout (OpenROAD, offscreen)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros and the Metal4 and Metal5 wires; the TopMetal1 stripes and the
# dense lower layers would hide the rest, and make the file large.
save_image -width 640 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
