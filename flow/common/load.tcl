# ==============================================================================
# load.tcl   Read ASAP7 views for one or more corners
# ==============================================================================

source flow/common/platform.tcl

if {![info exists load_corners]} {
    set load_corners [expr {[info exists load_corner] ? $load_corner : "slow"}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

if {[llength $load_corners] == 1} {
    foreach lib [concat $cell_libs($load_corners) $macro_libs] {
        read_liberty $lib
    }
} else {
    define_corners {*}$load_corners
    foreach corner $load_corners {
        foreach lib [concat $cell_libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}
