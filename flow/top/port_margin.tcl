# ============================================================================
# port_margin.tcl  Hold margin on the core-clock inputs during repair
# ============================================================================

# Flat timing reads the port delays against the mean clock arrival over the
# registers of both levels, which lies 15 to 20 ps before the mean over the
# spine's own registers that this level sees, because the spine's local trees
# end about 30 ps after the slices' own trees. Repair therefore takes the
# minimum input delays 25 ps earlier, so that hold at the input port
# registers also holds against the flat reference. Sign-off reads the SDC as
# it stands. Sourced after the SDC, whose port lists and edge it reuses.
set port_hold_margin 25.0
foreach ports [list $south_inputs $commit_inputs $north_inputs] {
    set_input_delay {*}$core_edge -min [expr {-$port_hold_margin}] $ports
}
