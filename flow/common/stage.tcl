# ==============================================================================
# stage.tcl   Stage databases, constraints and hooks of both levels
# ==============================================================================

# Paths come from make: BUILD_DIR holds every stage's database and reports.
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc open_stage {previous} {
    read_db $::build_dir/$previous.odb
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc read_timing_setup {sdc_file} {
    read_sdc $sdc_file
    source $::rc_script
}

# The functional SDC holds scan_en at 0, which leaves its buffer tree out of
# slew repair. The flow frees it, so the tree meets the limits in every mode,
# while sign-off still holds it in each mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# Tool-specific settings stay with the tool's make include: a stage sources
# PNR_HOOKS/NAME.tcl where that file exists.
proc run_hook {name} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
    }
}
