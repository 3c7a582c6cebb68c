# ==============================================================================
# views.tcl: hand-off views of the routed block
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set view         $::env(VIEW)
set view_dir     $::env(VIEW_DIR)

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
# Timing views, one corner a session
# ------------------------------------------------------------------------------

# With both corners loaded the fast model takes the slow clock-to-output, so
# each corner is written from a session of its own. The SRAM views are
# typical only and serve both corners. The abstract and constraint sessions
# read the slow corner.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set lib_dirs [dict create SS $build_dir/lib FF $build_dir/lib_fast]
if {![dict exists $lib_dirs $corner]} {
    error "views: unknown corner $corner"
}
foreach lib [lsort [glob [dict get $lib_dirs $corner]/*_${corner}_*.lib]] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# The tree is built, so the port budgets follow its latency.
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# Every routing layer in use is closed over the whole block. The M7 channels
# of the PHY buses are opened again afterwards from the layout's own M7
# obstructions.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ime_abstract.lef

    # Fillers, decaps and taps have no timing view, so the netlist leaves
    # them out.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[llength [get_lib_cells -quiet */$name]] == 0} {
                lappend physical_only $name
            }
        }
    }
    puts "views: [llength $physical_only] masters without a timing view left out of the netlist"
    write_verilog -remove_cells $physical_only $view_dir/ime.v
}

# ------------------------------------------------------------------------------
# Liberty and SPEF
# ------------------------------------------------------------------------------

# The model is timed on the SPEF that is handed off with it. The kit's rules
# hold one process corner, so both corners get the same parasitics. They are
# read before the constraints, so that the port budgets take their reference
# register from the extracted tree.
if {$view eq "timing"} {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/ime_$corner.spef
    read_spef $view_dir/ime_$corner.spef

    read_sdc $::env(SDC_DIR)/ime_views.sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ime_$corner -cell_name ime $view_dir/ime_$corner.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode files place the port budgets with a procedure of the sign-off
# installation. The written files name the chosen reference register instead,
# so they stand alone at the top.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    source $platform_dir/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    read_sdc $::env(SDC_DIR)/ime_$mode.sdc
    write_sdc -map_hpins -digits 3 $view_dir/ime_$mode.sdc
}
