# ==============================================================================
# floorplan.tcl: outline, rows and tracks of the frozen design
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design ime
read_sdc $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the frozen netlist: 48,875.9 um2
# of macros and 9,219.8 um2 of cells at 62% utilization, 1.5 times as wide
# as it is tall, on whole sites and rows (doc/spec.rst, section 13.1). A
# derivative gives its own outline by the same rule.
set core_width  [setting core_width 375.030]
set core_height [setting core_height 250.020]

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
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The margin holds the pins and the edge of the grid.
set site_width 0.054
set row_height 0.270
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

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_db  $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
