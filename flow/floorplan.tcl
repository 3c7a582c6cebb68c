# ==============================================================================
# floorplan.tcl: outline, rows and tracks from the synthesized area
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design ime
read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at 62% utilization, in a
# rectangle 1.5 times as wide as it is tall.
set utilization 0.62
set aspect      1.5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Snap the core to whole sites and rows.
set site_width  0.054
set row_height  0.270
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$site_width * round($aspect * $core_height / $site_width)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The margin holds the pins and the edge of the grid.
set margin_x [expr {$site_width * 20}]
set margin_y [expr {$row_height * 4}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_db  $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
