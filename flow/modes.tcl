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

# ------------------------------------------------------------------------------
# Slew repair of the test inputs' trees
# ------------------------------------------------------------------------------

# test_mode and scan_en are constant in every mode, so the timer gives their
# buffer trees no slew, while the sign-off slew check reads them. Slew and
# load repair therefore runs with both inputs free, and the case analysis is
# set again after it.
proc repair_design_test_inputs_free {args} {
    set test_inputs [get_ports {test_mode scan_en}]
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis $test_inputs
    }
    report_check_types -max_slew -max_capacitance -violators
    repair_design {*}$args
    report_check_types -max_slew -max_capacitance -violators

    set_mode shift
    set_case_analysis 1 $test_inputs
    set_mode func
    set_case_analysis 0 $test_inputs
}
