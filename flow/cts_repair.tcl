# ==============================================================================
# cts_repair.tcl: repair behind the clock tree at both corners
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The SRAM gates' enables now meet a clock that runs ahead of their
# registers by the offset and the gated branch, so setup is repaired first.
# Hold is repaired in func and shift at both corners.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 4

detailed_placement
check_placement -verbose

foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

write_db $build_dir/4_2_cts_repair.odb
