# ==============================================================================
# gate_enables.tcl: clock gate enables and port input slacks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(GATE_DB)
if {[info exists ::env(GATE_TREE_BUILT)] && $::env(GATE_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

proc worst_slack {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return "untimed"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------------------
# Gate enables
# ------------------------------------------------------------------------------

# Gates of the RTL's wrappers are listed for their slack. A gate that
# synthesis inferred must take its enable from registers alone.
set inferred 0
set port_fed {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set name   [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set ports {}
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            lappend ports [get_full_name $start]
        }
    }
    set kind wrapper
    if {[string match *clockgate* $name]} {
        set kind inferred
        incr inferred
        if {[llength $ports] > 0} {
            lappend port_fed $name
        }
    }
    if {$kind eq "wrapper" || [llength $ports] > 0} {
        puts [format "gate_enables: %-8s %-60s slack %8s ports %s" $kind $name [worst_slack $enable] \
            [expr {[llength $ports] ? [join [lsort $ports] ,] : "-"}]]
    }
}
puts "gate_enables: $inferred inferred gates, [llength $port_fed] with an enable from a port"

# ------------------------------------------------------------------------------
# Port input slacks
# ------------------------------------------------------------------------------

foreach group {n_* s_*} {
    set inputs [get_ports $group -filter "direction == input"]
    set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    puts [format "gate_enables: inputs %-4s worst slack %7.1f ps from %s to %s" $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[llength $port_fed] > 0} {
    error "gate_enables: [llength $port_fed] inferred gates take their enable from a port"
}
