# ==============================================================================
# modes.tcl: func and shift constraints for repair
# ==============================================================================

# Func is read first, so it takes the place of the default mode and keeps
# the scenes of both corners. Shift gets scenes of its own, because func's
# case analysis turns the scan paths off and they would get no hold repair.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_DIR)/ime_shift.sdc

foreach corner $corners {
    set scene_libs [lsort [glob [dict get $lib_dirs $corner]/*.lib]]
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
        lappend scene_libs $macro_lib_dir/$macro.lib
    }
    define_scene shift_$corner -mode shift -liberty $scene_libs
}

set scenes {slow fast shift_slow shift_fast}
