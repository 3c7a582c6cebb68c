# ==============================================================================
# cts.tcl: clock trees with early SRAM clocks
# ==============================================================================

# The tree builder reads SRAM views that carry the planned clock offset as
# an insertion delay (scripts/sram_clock_views.py).
set macro_lib_dir $::env(BUILD_DIR)/lib_cts
source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/3_3_detail_place.odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# Clock wires are estimated as M5 (19 ohm/um), where the platform's value is
# 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# The builder holds each sink within its skew limit of its aim, so the SRAM
# clock pins are held to the offset within that limit too.
set max_skew    20
set sram_offset 40.0

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Each macro clock pin is driven by its wrapper's clock gate alone.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName] has an open clock pin"
        }
        set gate [driver_of $net]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: the clock of [$inst getName] does not come from a clock gate"
        }
        dict set sram_gates [$gate getName] [list $gate [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
puts "cts: [dict size $sram_gates] SRAM clock gates"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# A bank behind a gate that synthesis inferred can span 100 um. The builder
# may copy those gates, so that each copy sits by a cluster of the bank and
# drives it without a tree of its own (run 48: insertion 440.1 ps
# without copies, 396.4 ps with them).
set inferred_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *clockgate* [$inst getName]]} {
        incr inferred_gates
    }
}
set gate_copies {}
if {$inferred_gates > 0} {
    set gate_copies -clone_clock_gates
}
puts "cts: $inferred_gates inferred clock gates"

# The SRAM gates stay sinks of the register tree, where the builder balances
# each gated branch against the free ones and clocks the macro pins early by
# the insertion delay of their views.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew $max_skew {*}$gate_copies

estimate_parasitics -placement

# Mean of the early and late arrival of a rising clk edge at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
        incr count
    }
    expr {$sum / $count}
}

# ------------------------------------------------------------------------------
# Port budgets follow the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Offset report
# ------------------------------------------------------------------------------

set report [open $build_dir/reports/cts_sram_offset.txt w]
puts $report "# macro clock pin, arrival (ps) and offset before the mean register arrival, slow and fast"
set worst_miss 0.0
foreach corner $corners {
    set mean($corner) [register_mean $corner]
    puts $report [format "# registers at %s: %.1f ps" $corner $mean($corner)]
}
dict for {name entry} $sram_gates {
    set macro_pin [lindex $entry 1]
    set line [format "%-60s" [string map {\\ {}} $macro_pin]]
    foreach corner $corners {
        set at [clock_arrival [get_pins $macro_pin] $corner]
        set offset [expr {$mean($corner) - $at}]
        append line [format "  %s %6.1f %6.1f" $corner $at $offset]
        if {$corner eq "slow"} {
            set worst_miss [expr {max($worst_miss, abs($offset - $sram_offset))}]
        }
    }
    puts $report $line
}
close $report
puts [format "cts: SRAM clock offset within %.1f ps of %.1f ps at the slow corner" $worst_miss $sram_offset]
if {$worst_miss > $max_skew} {
    error "cts: an SRAM clock pin is more than $max_skew ps off its planned offset"
}

# Largest register insertion of clk at the slow corner (mean of the early
# and late arrival), which the specification holds to 400 ps. check-clock
# judges the final layout.
set insertion 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set insertion [expr {max($insertion, [clock_arrival $pin slow])}]
}
puts [format "cts: clk largest insertion at the slow corner %.1f ps" $insertion]

report_clock_skew -digits 1
report_clock_latency -digits 1

write_db $build_dir/4_1_cts.odb
