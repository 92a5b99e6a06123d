# ==============================================================================
# platform.tcl   ASAP7 views, corners and cell choices
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs  [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs  [lmap name $macro_names { string cat $platform_dir/lib/NLDM/$name.lib }]

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers default to it. SLVT is there for
# the late paths and RVT for the clock gate that the RTL instantiates.
proc corner_libs {process} {
    set dir $::platform_dir/lib/NLDM
    set libs {}
    foreach vt {LVT SLVT RVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                        SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $dir/asap7sc7p5t_[format $family $vt $process]
        }
    }
    return $libs
}

set corner_process {slow SS typical TT fast FF}
dict for {corner process} $corner_process {
    set cell_libs($corner) [corner_libs $process]
}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------
# Only flops with a scan twin are allowed: DFFHQNx1 to x3 become SDFHx1 to x3
# after the floorplan. The x0p and xp cells are barred to ease routing.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set filler_cells   {}
foreach vt {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set rc_script      $platform_dir/setRC.tcl
set rcx_rules      $platform_dir/rcx_patterns.rules
set tracks_script  $platform_dir/openRoad/make_tracks.tcl
