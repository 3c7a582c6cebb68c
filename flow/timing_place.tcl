# ==============================================================================
# timing_place.tcl: placed timing at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)

read_db $build_dir/3_3_detail_place.odb
read_sdc $::env(SDC_DIR)/ime_$mode.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Clocks stay ideal until the tree is built.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
