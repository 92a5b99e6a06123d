# ============================================================================
# picture.tcl  Placement density picture of a stage's DEF
# ============================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# At a size that fits the page the spine's cells are smaller than a pixel, so
# the picture shows placement density over the floorplan instead, and leaves
# out the supply wires.
gui::set_heatmap Placement rebuild
save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)
