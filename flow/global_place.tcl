# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_5_scan_swap.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

global_placement -timing_driven -density 0.70

write_db $build_dir/3_1_global_place.odb
