# ==============================================================================
# detail_route.tcl: detailed routing on the global guides
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The kit has no antenna rules, so the router's antenna cure has nothing to
# find.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

check_wiring

write_db $build_dir/5_2_detail_route.odb
