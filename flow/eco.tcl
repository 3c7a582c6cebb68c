# ==============================================================================
# eco.tcl: repair of the routed layout on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] setup_corners.tcl]

read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_*}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

proc report_scenes {scenes} {
    foreach scene $scenes {
        puts [format "eco: %-10s setup %8.1f ps  hold %8.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes $scenes
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Connectivity record
# ------------------------------------------------------------------------------

# A net is routed again when its pins change or a cell on it is moved or
# resized, so the layout is recorded before the repair.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc record_nets {block} {
    set record [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set record [$net getName] [net_pins $net]
    }
    return $record
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The router's extraction reads about 4 ps of setup slack and 1 ps of slew
# better than the sign-off extraction (run 17), so setup is repaired to 12 ps.
set before [record_nets $block]

# ------------------------------------------------------------------------------
# Clock balance
# ------------------------------------------------------------------------------

# Behind the gates that synthesis inferred, the routed tree clocks its
# registers over 46.5 ps at the slow corner and strays 25.4 ps from the 40 ps
# SRAM offset (run 48), where the specification allows 40 ps and 20 ps. The
# wires are left as routed, and the clock cells that drive the leaves take
# another threshold voltage of the same footprint instead: a leaf whose
# registers come too early gets a slower cell, one that comes too late a
# faster one, and so does the gate of a macro clocked off its offset. Each
# round is timed again on the extracted wires. Layouts without inferred gates
# are left as they are.
set balance_skew    36.0
set balance_offset  40.0
set balance_band    12.0
set balance_rounds  6

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# The next threshold voltage of a cell, slower or faster, or "" at the end
proc threshold_step {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $stem[lindex $order $index]
}

# The next size of a clock cell, smaller when slower, or "" at the end
proc size_step {master direction} {
    foreach sizes {{BUFx2 BUFx4 BUFx8 BUFx12} {ICGx2 ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}} {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
            return ""
        }
        set index [lsearch $sizes $size]
        if {$index < 0} continue
        set index [expr {$index + ($direction eq "faster" ? 1 : -1)}]
        if {$index < 0 || $index >= [llength $sizes]} {
            return ""
        }
        return [lindex $sizes $index]$suffix
    }
    return ""
}

# A leaf's driver first takes the next threshold voltage, and the next size
# once it has none left, where sizes are allowed. A new size changes the
# footprint, so the detailed placement and the router below take care of it.
# A driver with no step left passes the step to the cell that drives it.
proc step_driver {net direction sizes {levels 2}} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    set next [threshold_step $master $direction]
    if {$sizes && ($next eq "" || [get_lib_cells */$next] eq "")} {
        set next [size_step $master $direction]
    }
    if {$next ne "" && [get_lib_cells */$next] ne ""} {
        replace_cell $cell $next
        return 1
    }
    if {$levels <= 1} {
        return 0
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input name] in {A CLK}} {
            return [step_driver [get_nets -of_objects $input] $direction $sizes [expr {$levels - 1}]]
        }
    }
    return 0
}

set inferred_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *clockgate* [$inst getName]]} {
        incr inferred_gates
    }
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Rounds of steps until none is left. The last round's leaves and window
# are returned for the buffers below.
proc balance_clock {pass sram_clock_pins sizes} {
    global balance_skew balance_offset balance_band balance_rounds
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set leaf_nets {}
        set leaf_arrivals {}
        set arrivals {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            set master [get_property [$pin instance] ref_name]
            if {[string match ICG* $master] || [string match fake* $master]} continue
            set arrival [clock_arrival $pin]
            set net [get_nets -of_objects $pin]
            dict set leaf_nets [get_full_name $net] $net
            dict lappend leaf_arrivals [get_full_name $net] $arrival
            lappend arrivals $arrival
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set offsets  [lmap pin $sram_clock_pins { expr {$mean - [clock_arrival $pin]} }]
        puts [format "eco: %s round %d, clk registers %.1f to %.1f ps, SRAM offsets %.1f to %.1f ps" $pass $round \
            $earliest $latest [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

        # The window keeps the later end, so the largest insertion does not grow.
        set high [expr {$latest - 3.0}]
        set low  [expr {$high - $balance_skew}]
        set slower 0
        set faster 0
        dict for {name times} $leaf_arrivals {
            if {[tcl::mathfunc::max {*}$times] > $high} {
                incr faster [step_driver [dict get $leaf_nets $name] faster $sizes]
            } elseif {[tcl::mathfunc::min {*}$times] < $low} {
                incr slower [step_driver [dict get $leaf_nets $name] slower $sizes]
            }
        }
        foreach pin $sram_clock_pins offset $offsets {
            if {$offset > $balance_offset + $balance_band} {
                incr slower [step_driver [get_nets -of_objects $pin] slower $sizes]
            } elseif {$offset < $balance_offset - $balance_band} {
                incr faster [step_driver [get_nets -of_objects $pin] faster $sizes]
            }
        }
        puts "eco: $pass round $round, $slower clock cells made slower, $faster faster"
        if {$slower + $faster == 0} break
    }
    return [dict create nets $leaf_nets arrivals $leaf_arrivals low $low latest $latest]
}

# A first pass before the repair. Leaves that are still early and have no
# step left get a buffer in front of their registers, where even a slow
# buffer cannot make them the latest.
if {$inferred_gates > 0} {
    set leaves [balance_clock balance $sram_clock_pins 1]
    set buffered 0
    dict for {name times} [dict get $leaves arrivals] {
        if {[tcl::mathfunc::min {*}$times] < [dict get $leaves low] && [tcl::mathfunc::max {*}$times] + 30.0 < [dict get $leaves latest]} {
            insert_buffer -net [dict get $leaves nets $name] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name clock_balance -net_name clock_balance_net
            incr buffered
        }
    }
    puts "eco: early leaves given a buffer $buffered"
}

global_route -start_incremental
repair_design_test_inputs_free -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 12
repair_timing -hold -hold_margin 3

# A repair that rebuilds a cone of logic can take in the buffer of an input
# port, and every input that switches must meet a buffer first. Such a port
# gets a buffer again, and the repairs run once more without rebuilding
# logic or removing buffers. The static test inputs are left as they are.
set unbuffered {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {test_mode scan_en}} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    foreach load $loads {
        if {![regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $load] ref_name]]} {
            lappend unbuffered $port
            break
        }
    }
}
foreach port $unbuffered {
    set buffer_name "port_buffer_[regsub -all {\W} [get_full_name $port] _]"
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_SL \
        -buffer_name $buffer_name -net_name ${buffer_name}_n
    puts "eco: input port [get_full_name $port] given a buffer again"
}
if {[llength $unbuffered]} {
    repair_timing -setup -setup_margin 12 -skip_remap -skip_buffer_removal
    repair_timing -hold -hold_margin 3
}

detailed_placement
check_placement -verbose

# Nets that the router left with a marker are routed again from scratch.
set marked {}
set drc_file [open $build_dir/reports/route_drc.rpt r]
foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $drc_file]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend marked [$net getName]
    }
}
close $drc_file
set marked [lsort -unique $marked]
puts "eco: nets with router markers [llength $marked]"

# A macro pin ends 24 nm short of the macro's own supply strips on M4. Where
# the router reached such a pin with a via from M5, the via's M4 enclosure
# touched the strip. Every net of that macro is then routed again with M5
# blocked over its pin column, so its pins are reached on M4 from outside.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_blocks {}
set blocked_macros {}
foreach name $marked {
    foreach iterm [[$block findNet $name] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock] || [$macro getName] in $blocked_macros} {
            continue
        }
        lappend blocked_macros [$macro getName]
        set pin_box [$iterm getBBox]
        set macro_box [$macro getBBox]
        lappend pin_blocks [odb::dbObstruction_create $block $m5 \
            [expr {[$pin_box xMin] - 200}] [$macro_box yMin] \
            [expr {[$pin_box xMax] + 200}] [$macro_box yMax]]
        foreach macro_iterm [$macro getITerms] {
            set macro_net [$macro_iterm getNet]
            if {$macro_net ne "NULL" && ![$macro_net isSpecial]} {
                lappend marked [$macro_net getName]
            }
        }
    }
}
set marked [lsort -unique $marked]
puts "eco: macros with pins reached on M4 alone [llength $blocked_macros], nets marked [llength $marked]"

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {$name ni $marked && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: nets routed again $rerouted"

global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -verbose 1
check_wiring

foreach pin_block $pin_blocks {
    odb::dbObstruction_destroy $pin_block
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes $scenes
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Clock balance on the new routes
# ------------------------------------------------------------------------------

# The repair and the routes above move the register clocks again, and after
# the first pass alone they spread over 41.5 ps (run 49). A second pass runs
# on the final wires with threshold steps only, and setup is then repaired by
# threshold swaps only, so that no cell and no wire changes shape. The repair
# leaves out its last steps, which may change the tree. It aims at 20 ps,
# because at 12 ps the sign-off's worst setup path kept 16.5 ps, under
# release 2.0's 16.8 ps (run 54).
proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc threshold_stem {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

if {$inferred_gates > 0} {
    set masters [cell_masters $block]
    balance_clock "routed balance" $sram_clock_pins 0
    repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin 20

    # The threshold swaps of the repair can also take another drive strength
    # of the same width, whose pins lie elsewhere, so a routed wire ends
    # beside its pin (run 57: OAI22xp33 to OAI22xp5 left one net open). Such
    # a cell keeps its new threshold voltage at its old strength.
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set before [dict get $masters $name]
        set after [[$inst getMaster] getName]
        if {[threshold_stem $after] eq [threshold_stem $before]} continue
        regexp {_ASAP7_75t_(R|L|SL)$} $after -> vt
        set keep [threshold_stem $before]_ASAP7_75t_$vt
        if {[get_lib_cells -quiet */$keep] eq ""} {
            set keep $before
        }
        replace_cell [get_cells $name] $keep
        incr restored
    }
    puts "eco: cells given their old strength again $restored"

    if {[dict size [cell_masters $block]] != [dict size $masters]} {
        error "eco: the threshold repair added or removed cells after detailed routing"
    }
    foreach inst [$block getInsts] {
        if {[threshold_stem [[$inst getMaster] getName]] ne [threshold_stem [dict get $masters [$inst getName]]]} {
            error "eco: [$inst getName] changed more than its threshold voltage after detailed routing"
        }
    }
    report_scenes $scenes
    report_check_types -max_slew -max_capacitance -violators
}

# ------------------------------------------------------------------------------
# Last repair
# ------------------------------------------------------------------------------

# Threshold swaps alone can leave a setup violation where a wire is long: the
# comparator of one pad macro, placed 65 um from its macro, kept -11.6 ps
# (run 67). Where setup is still negative, the data paths are repaired once
# more with every move, and the nets that changed are routed again.
if {[sta::worst_slack -max -scene slow] < 0} {
    set before [record_nets $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 3
    detailed_placement
    check_placement -verbose

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: last repair, nets routed again $rerouted"

    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build_dir/reports/eco_last_drc.rpt \
        -verbose 1
    check_wiring

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_scenes $scenes
    report_check_types -max_slew -max_capacitance -violators
}

write_db $build_dir/5_3_eco.odb
