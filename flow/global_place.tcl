# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_5_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Band edges
# ------------------------------------------------------------------------------

# The band's buses turn into the pin channels along its two edges, where
# global routing overflowed on M2 and M4. Global placement holds cells there
# to half density in an 8 um strip above the south row and below the north
# row. The strips go again afterwards, because the taps under them would
# fail the legality check.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set strip [expr {int(8.0 * $dbu)}]
set strips {}
foreach {low high} [list $band_bottom [expr {$band_bottom + $strip}] [expr {$band_top - $strip}] $band_top] {
    set blockage [odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high]
    $blockage setMaxDensity 50
    lappend strips $blockage
}

global_placement -timing_driven -density [setting place_density 0.70]

foreach blockage $strips {
    odb::dbBlockage_destroy $blockage
}

write_db $build_dir/3_1_global_place.odb
