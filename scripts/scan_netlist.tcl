# ==============================================================================
# scan_netlist.tcl: scan netlist of the placed design
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/3_3_detail_place.odb
write_verilog $::env(NETLIST)
