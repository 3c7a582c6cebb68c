# ==============================================================================
# detail_place.tcl: design repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_2_scan_stitch.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every port that switches gets its own buffer. The scan outputs are
# constant in func, where test_mode gates them, so they are buffered by name.
buffer_ports
foreach port [get_ports scan_out*] {
    set port_net [get_nets -of_objects $port]
    set driver [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
    if {![string match BUF* [get_property $driver ref_name]]} {
        insert_buffer -net $port_net -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_out_buffer
    }
}

# The scan enable now reaches every scan flop, and gets its buffer tree here.
estimate_parasitics -placement
repair_design

# Long wires to the macros and the band are buffered before the timing is
# read, so that the placed report shows the RTL's own paths.
repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_3_detail_place.odb
write_def $build_dir/3_place.def
