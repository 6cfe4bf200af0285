# ----------------------------------------------------------------
# image.tcl  Layout picture of a stage
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/$::env(IMAGE_SOURCE).odb

# Cells, macros and pins, without the supply grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/$design/$::env(IMAGE_SOURCE).png
