# ==============================================================================
# setup_corners.tcl: views of the slow and fast corners
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)

source [file join [file dirname [info script]] settings.tcl]

set corners {slow fast}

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
# Timing views
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so both corners read the same file. A
# stage may name another folder for them in macro_lib_dir.
if {![info exists macro_lib_dir]} {
    set macro_lib_dir $platform_dir/lib/NLDM
}
define_corners {*}$corners
set lib_dirs [dict create slow $build_dir/lib fast $build_dir/lib_fast]
foreach corner $corners {
    foreach lib [lsort [glob [dict get $lib_dirs $corner]/*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $macro_lib_dir/$macro.lib
    }
}
