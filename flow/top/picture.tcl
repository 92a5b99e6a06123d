# ============================================================================
# picture.tcl  Placement density picture of a stage's DEF
# ============================================================================

source flow/common/picture_views.tcl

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
