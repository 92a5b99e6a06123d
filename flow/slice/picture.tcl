# ==============================================================================
# picture.tcl   Layout picture of a stage's DEF
# ==============================================================================

source flow/common/picture_views.tcl

# Supply wires would hide the cells, so the picture leaves them out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
