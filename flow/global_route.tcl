# ==============================================================================
# global_route.tcl: global routing and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/4_2_cts_repair.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# With 0.25 on every layer the overflow lay on horizontal M4 and M6 edges
# where the band's buses turn into the pin channels, and every such edge
# still had free tracks. M4 holds only the macros' pins and M5 to M7 none,
# so they keep less in reserve. M2 and M3 keep the platform's share for the
# cells' pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4    0.15
set_global_routing_layer_adjustment M5-M7 0.10

global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

# Detailed routing moved the worst setup slack by -5 to +11 ps from the
# global routes (runs 17 and 20), and sign-off reads about 4 ps below the
# router's extraction, so repair keeps 15 ps in hand. Hold is repaired in
# func and shift.
global_route -start_incremental
repair_design_test_inputs_free -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 4

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# The repairs take SLVT cells on paths with ample slack, which put a
# derivative with a larger ring over the specification's SLVT share. Where a
# settings file gives a limit, SLVT cells go back to LVT, those with the
# most setup slack first and none with less than the margin, until the share
# meets the limit. Both flavours have the same footprint.
set slvt_limit [setting slvt_share_limit 0]
if {$slvt_limit > 0} {
    set slvt_margin 60.0
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set logic 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr logic
        if {![string match *_ASAP7_75t_SL [$master getName]]} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend candidates [list $slack $inst]
    }
    set slvt [llength $candidates]
    set excess [expr {$slvt - int(floor($slvt_limit * $logic))}]
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst
        if {$slack > 1e8} continue
        if {$swapped >= $excess || $slack < $slvt_margin} break
        set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$lvt eq "NULL"} continue
        $inst swapMaster $lvt
        incr swapped
    }
    puts [format "global_route: SLVT %d of %d cells (%.3f), %d swapped to LVT, share now %.3f" \
        $slvt $logic [expr {double($slvt) / $logic}] $swapped [expr {double($slvt - $swapped) / $logic}]]
    report_worst_slack -max -digits 1
}

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
check_placement -verbose

foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_1_global_route.odb
