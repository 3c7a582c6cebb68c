# ==============================================================================
# final.tcl: fillers, extraction and the final layout files
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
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
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -format slack_only -digits 1
    report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Summary for the route gate
# ------------------------------------------------------------------------------

# The router of the ECO stage writes one "violation type" record for each
# marker, and nothing when it is clean. Any other text stops the stage rather than count as zero.
set drc_report $build_dir/reports/eco_drc.rpt
set drc_file [open $drc_report r]
set drc_text [read $drc_file]
close $drc_file
set route_violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$route_violations == 0 && [string trim $drc_text] ne ""} {
    error "unparsed router report $drc_report"
}

set unrouted_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}

set summary [open $build_dir/reports/final_summary.txt w]
puts $summary [format "%-24s %s" modes "func,shift"]
foreach scene $scenes {
    puts $summary [format "%-24s %.3f" setup_slack_${scene}_ps [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%-24s %.3f" hold_slack_${scene}_ps [sta::worst_slack -min -scene $scene]]
}
puts $summary [format "%-24s %.3f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-24s %.3f" hold_tns_ps [sta::total_negative_slack -min]]
puts $summary [format "%-24s %d" route_violations $route_violations]
puts $summary [format "%-24s %d" unrouted_nets $unrouted_nets]
close $summary
