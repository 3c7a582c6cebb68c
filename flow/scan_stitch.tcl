# ==============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 24
set chain_limit 600

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# The sequential cells behind a data pin, through up to three gates.
proc data_sources {net} {
    set sources {}
    set front [list $net]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend sources $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $sources
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan_stitch: no clock port found for [$inst getName]"
        }
        dict lappend flops $clock $inst
        dict set clock_of $inst $clock
    }
}

# A flop whose data comes from a flop of another clock, such as the first
# stage of a synchronizer, must not end a chain.
set first_stages {}
dict for {clock insts} $flops {
    foreach inst $insts {
        foreach source [data_sources [[$inst findITerm D] getNet]] {
            if {[dict exists $clock_of $source]} {
                set source_clock [dict get $clock_of $source]
            } elseif {[$source findITerm CLK] ne "NULL"} {
                set source_clock [clock_source [[$source findITerm CLK] getNet]]
            } else {
                continue
            }
            if {$source_clock ne "" && $source_clock ne $clock} {
                dict set first_stages $inst 1
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Gate groups
# ------------------------------------------------------------------------------

# Where synthesis inferred clock gates (their test enable is still tied
# low), the flops behind one gate follow each other in a chain, placed at
# the mean height of the group within its strip. Neighbours on a chain then
# share a branch of the tree, and fewer scan paths need hold buffers.
proc gate_of {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

proc group_by_gate {strip} {
    set sum {}
    set count {}
    foreach entry $strip {
        set gate [gate_of [lindex $entry 0]]
        if {$gate ne ""} {
            dict incr count $gate
            dict incr sum $gate [lindex $entry 2]
        }
    }
    set keyed {}
    foreach entry $strip {
        set gate [gate_of [lindex $entry 0]]
        if {$gate eq ""} {
            lappend keyed [list [lindex $entry 2] "" {*}$entry]
        } else {
            lappend keyed [list [expr {[dict get $sum $gate] / [dict get $count $gate]}] $gate {*}$entry]
        }
    }
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap entry $keyed { lrange $entry 2 end }
}

set gated_layout 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set driver [driver_of [[$inst findITerm SE] getNet]]
        if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            set gated_layout 1
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# pclk flops get chains of their own, from chain 0 on, so no chain mixes
# clocks. The rest are
# cut into vertical strips of equal count, each walked north and south in turn.
set chains {}
set chains_left $chain_count
set clocks [lsort [dict keys $flops]]
set clocks [concat [lsearch -all -inline -not $clocks clk] [lsearch -all -inline $clocks clk]]
foreach clock $clocks {
    set insts [dict get $flops $clock]
    if {$clock eq "clk"} {
        set strips $chains_left
    } else {
        set strips [expr {int(ceil([llength $insts] / double($chain_limit)))}]
    }
    if {$strips < 1 || [llength $insts] > $strips * $chain_limit} {
        error "scan_stitch: [llength $insts] $clock flops do not fit $strips chains of $chain_limit"
    }
    set chains_left [expr {$chains_left - $strips}]

    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set total [llength $by_x]
    for {set s 0} {$s < $strips} {incr s} {
        set first [expr {$s * $total / $strips}]
        set last  [expr {($s + 1) * $total / $strips - 1}]
        set strip [lsort -integer -index 2 [lrange $by_x $first $last]]
        if {$gated_layout} {
            set strip [group_by_gate $strip]
        }
        if {$s & 1} { set strip [lreverse $strip] }
        set order [lmap entry $strip { lindex $entry 0 }]

        # Move the chain end off a flop fed from another clock.
        if {[dict exists $first_stages [lindex $order end]]} {
            for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
                if {![dict exists $first_stages [lindex $order $k]]} break
            }
            if {$k < 0} { error "scan_stitch: a chain of only flops fed from another clock" }
            set moved [lindex $order $k]
            set order [concat [lreplace $order $k $k] [list $moved]]
        }
        lappend chains [list $clock $order]
    }
}
if {[lindex $chains 0 0] ne "pclk"} {
    error "scan_stitch: chain 0 must hold the pclk flops, as the shift constraints assume"
}
if {$chains_left != 0} {
    error "scan_stitch: [expr {$chain_count - $chains_left}] chains built, $chain_count wanted"
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The RTL's scan enable reaches every clock gate, so its net is found there,
# behind any buffers that global placement has added.
proc buffered_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "scan_stitch: a clock gate sees the scan enable inverted"
    }
    return $net
}

# Gates that synthesis inferred have their test enable tied low. They join
# the RTL's scan enable, so that every gate is open during shift.
set enable_nets {}
set tied_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_pin [$inst findITerm SE]
        set driver [driver_of [$test_pin getNet]]
        if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            lappend tied_gates $test_pin
            continue
        }
        dict set enable_nets [buffered_root [$test_pin getNet]] 1
    }
}
if {[dict size $enable_nets] != 1} {
    error "scan_stitch: the clock gates have [dict size $enable_nets] scan enable sources, not one"
}
set scan_enable [lindex [dict keys $enable_nets] 0]

foreach test_pin $tied_gates {
    $test_pin disconnect
    $test_pin connect $scan_enable
}
puts "scan_stitch: [llength $tied_gates] inferred clock gates joined to the scan enable"

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]

set record [open $build_dir/scan_chains.txt w]
puts $record "# chain clock length first last (flop outputs are QN, so each stage inverts)"

for {set i 0} {$i < $chain_count} {incr i} {
    lassign [lindex $chains $i] clock order

    set previous [port_net "scan_in\[$i\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
    }

    # The tie that the RTL put on scan_out goes, and test_mode gates the
    # chain end, so scan_out stays 0 outside test mode.
    set out_net [port_net "scan_out\[$i\]"]
    set tie [driver_of $out_net]
    if {$tie ne "NULL"} {
        set tie_inst [$tie getInst]
        $tie disconnect
        set tie_input [$tie_inst findITerm A]
        if {$tie_input ne "NULL" && [$tie_input getNet] ne "NULL"} {
            set tie_net [$tie_input getNet]
            odb::dbInst_destroy $tie_inst
            if {[llength [$tie_net getITerms]] == 1} {
                set source [driver_of $tie_net]
                if {$source ne "NULL"} { odb::dbInst_destroy [$source getInst] }
                odb::dbNet_destroy $tie_net
            }
        } else {
            odb::dbInst_destroy $tie_inst
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$i"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set anchor [lindex $order end]
    $gate setLocation {*}[$anchor getLocation]
    $gate setPlacementStatus PLACED

    puts $record [format "%2d %-5s %4d %s %s" $i $clock [llength $order] \
        [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $record

global_connect

puts "scan_stitch: [llength $chains] chains, [dict size $first_stages] flops fed from another clock kept off chain ends"
foreach chain $chains {
    lassign $chain clock order
    puts [format "scan_stitch: %-5s %4d flops" $clock [llength $order]]
}

write_db $build_dir/3_2_scan_stitch.odb
