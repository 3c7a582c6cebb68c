# ==============================================================================
# scan_netlist.tcl: scan netlist of a placed or routed database
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(SCAN_NETLIST_DB)
write_verilog $::env(NETLIST)
