# ==============================================================================
# picture_views.tcl   LEF views and one DEF for a layout picture
# ==============================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEF)]} {
    read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)
