# ----------------------------------------------------------------
# image.tcl  Layout picture of a stage
# ----------------------------------------------------------------

set design $::env(DESIGN)
set source $::env(IMAGE_SOURCE)
if {$source eq "final"} {
    read_db build/$design/final/$design.odb
} else {
    read_db build/$design/$source.odb
}

# Cells, macros and pins, without the supply grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/$design/$source.png
