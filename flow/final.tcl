# ==============================================================================
# final.tcl: fillers, extraction and the final layout files
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Each threshold voltage has its own implant, so a gap is filled with the
# flavour of its neighbours.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
