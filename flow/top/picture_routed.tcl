# ============================================================================
# picture_routed.tcl  Routed top with its clock nets on M6 and M7
# ============================================================================

source flow/common/picture_views.tcl

# At this size the signal wires hide everything else, so the picture shows
# the clock nets on M6 and M7 alone: the H-tree and the upper levels of the
# local trees, over the slice and head outlines.
save_image -resolution 0.5 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE_PNG)
