# ============================================================================
# views.tcl  Kit, macro and slice views of the top
# ============================================================================

source flow/common/load.tcl

read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
