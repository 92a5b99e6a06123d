# ============================================================================
# views.tcl  Kit, macro and slice views of the top
# ============================================================================

source flow/common/load.tcl

# Slice timing views by corner
read_lef $::env(SLICE_LEF)
if {[llength $load_corners] == 1} {
    read_liberty $::env(SLICE_LIB_[string toupper $load_corners])
} else {
    foreach corner $load_corners {
        read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
    }
}
