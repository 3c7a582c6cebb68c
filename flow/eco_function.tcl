# ==============================================================================
# eco_function.tcl: functional ECO 1 on the release layout
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

read_db $build_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_scenes {label scenes} {
    foreach scene $scenes {
        puts [format "eco_function: %-6s %-10s setup %8.1f ps  hold %8.1f ps" $label $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}

# ------------------------------------------------------------------------------
# Objects of the change
# ------------------------------------------------------------------------------

# The write stream's beat_ready register is read only by the issue and the
# reservation terms. Gating every functional load of it with credit_ready
# leaves the issue as it is (it already holds credit_ready) and makes the
# reservation that of the patched RTL. Both registers have only an inverted
# output, so the gate is an OR of the two inverted outputs.
proc find_register {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_function: [llength $found] instances match $pattern, not 1"
    }
    return [lindex $found 0]
}

set beat_register   [find_register $block {u_write_path.beat_ready$*}]
set credit_register [find_register $block {u_write_path.credit_ready$*}]
set beat_net        [[$beat_register findITerm QN] getNet]
set credit_net      [[$credit_register findITerm QN] getNet]

# Scan inputs stay on the register's own output, so the chains are
# unchanged. A buffer or hold buffer counts as scan when every pin that it
# reaches through further buffers is a scan input.
proc scan_sinks_only {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        return 1
    }
    set master [[$iterm getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]} {
        return 0
    }
    set kinds {}
    foreach sink [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
        if {![$sink isOutputSignal]} {
            lappend kinds [scan_sinks_only $sink]
        }
    }
    if {[llength [lsort -unique $kinds]] != 1} {
        error "eco_function: [[$iterm getInst] getName] feeds scan and functional pins"
    }
    return [lindex $kinds 0]
}

set moved_loads {}
foreach iterm [$beat_net getITerms] {
    if {[$iterm isOutputSignal] || [scan_sinks_only $iterm]} {
        continue
    }
    lappend moved_loads $iterm
}
if {[llength $moved_loads] == 0} {
    error "eco_function: no functional load on [$beat_net getName]"
}
foreach iterm $moved_loads {
    puts "eco_function: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$beat_net getName]"
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes before $scenes
foreach iterm $moved_loads {
    report_checks -path_delay max -through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -format full -digits 1
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set gate_master [$db findMaster OR2x2_ASAP7_75t_L]
set gate        [odb::dbInst_create $block $gate_master eco1_beat_credit]
set gate_net    [odb::dbNet_create $block eco1_beat_credit_n]
$gate_net setSigType SIGNAL

[$gate findITerm A] connect $beat_net
[$gate findITerm B] connect $credit_net
[$gate findITerm Y] connect $gate_net
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $gate_net
}

# ------------------------------------------------------------------------------
# Placement with every other cell locked
# ------------------------------------------------------------------------------

# Fillers are taken out and put back in the same places, so only the gaps
# beside the new gate get other fillers.
remove_fillers

set first_load [[lindex $moved_loads 0] getInst]
set load_origin [$first_load getOrigin]
$gate setOrigin {*}$load_origin
$gate setPlacementStatus PLACED

set held {}
foreach inst [$block getInsts] {
    if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco_function: gate [$gate getName] [$gate_master getName] at [$gate getOrigin], load at $load_origin"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

global_route -start_incremental
set rerouted {}
foreach net [list $beat_net $credit_net $gate_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
puts "eco_function: nets routed again [llength $rerouted]: $rerouted"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $eco_dir/reports/eco_drc.rpt \
    -verbose 1
check_wiring

# ------------------------------------------------------------------------------
# Fillers and layout files
# ------------------------------------------------------------------------------

filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes after $scenes
report_checks -path_delay max -through [get_pins eco1_beat_credit/Y] -format full -digits 1
report_checks -path_delay min -through [get_pins eco1_beat_credit/Y] -format full -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Summary for the route gate
# ------------------------------------------------------------------------------

# Any router text other than violation records stops the stage rather than
# count as zero.
set drc_report $eco_dir/reports/eco_drc.rpt
set drc_file [open $drc_report r]
set drc_text [read $drc_file]
close $drc_file
set route_violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$route_violations == 0 && [string trim $drc_text] ne ""} {
    error "unparsed router report $drc_report"
}

set unrouted_nets 0
foreach net [$block getNets] {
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

set summary [open $eco_dir/reports/final_summary.txt w]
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
