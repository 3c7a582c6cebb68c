# ==============================================================================
# setup.tcl: technology, cell and macro views for every stage
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views, slow corner
# ------------------------------------------------------------------------------

foreach lib [lsort [glob $build_dir/lib/*.lib]] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
