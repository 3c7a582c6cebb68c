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

write_db $build_dir/5_3_eco.odb
