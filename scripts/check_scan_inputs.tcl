# ==============================================================================
# check_scan_inputs.tcl: scan inputs reach only disabled SI pins
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(SCAN_CHECK_SDC)]} {
    error "check_scan_inputs: SCAN_CHECK_SDC must name the mode's constraints"
}
set database $build_dir/final.odb
if {[info exists ::env(SCAN_CHECK_DB)]} {
    set database $::env(SCAN_CHECK_DB)
}

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SCAN_CHECK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Loads of the scan inputs
# ------------------------------------------------------------------------------

# The kit's SDFH cells store the inverse of (!D * !SE) + (!D * !SI) +
# (SE * !SI), which is D alone while SE is 0. A scan input therefore changes
# no state if, through buffers and inverters, it reaches only SI pins of such
# cells with SE at constant 0 under the mode's case analysis. Any other load
# counts as a miss.
proc net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    get_pins -quiet -of_objects $net -filter "direction == input"
}

set scan_inputs [get_ports scan_in*]
if {[llength $scan_inputs] != 24} {
    error "check_scan_inputs: [llength $scan_inputs] scan inputs found, 24 expected"
}

set misses  0
set checked 0
foreach port $scan_inputs {
    set port_name [get_full_name $port]
    set front     [net_loads $port]
    set reached   0
    if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 1} {
        puts "MISS  $port_name shares its net with another port"
        incr misses
    }

    while {[llength $front]} {
        set next {}
        foreach load $front {
            set load_name [get_full_name $load]
            set instance  [get_cells -of_objects $load]
            set lib_cell  [get_lib_cells -of_objects $instance]
            set cell_name [get_property $lib_cell name]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    lappend next {*}[net_loads $output]
                    if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $output]]]} {
                        puts "MISS  $port_name reaches a port through [get_full_name $instance]"
                        incr misses
                    }
                }
                continue
            }

            incr reached
            if {[get_property $load lib_pin_name] ne "SI" || ![string match SDFH* $cell_name]} {
                puts "MISS  $port_name reaches $load_name ($cell_name), which is no SI pin of a scan flop"
                incr misses
                continue
            }
            set value [sta::pin_sim_logic_value [get_pins [get_full_name $instance]/SE]]
            if {$value ne "0"} {
                puts "MISS  $port_name reaches $load_name, whose SE is $value, not 0"
                incr misses
                continue
            }
            incr checked
        }
        set front $next
    }

    if {!$reached} {
        puts "MISS  $port_name reaches no cell"
        incr misses
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set mode [file rootname [file tail $::env(SCAN_CHECK_SDC)]]
if {$misses} {
    puts "check_scan_inputs: FAIL, $misses endpoints of the scan inputs can capture them in $mode"
    exit 1
}
puts "check_scan_inputs: PASS, the 24 scan inputs reach $checked SI pins, each with SE at 0, in $mode"
