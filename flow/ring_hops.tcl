# ==============================================================================
# ring_hops.tcl: worst setup slack of each hop of the round-unit ring
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RING_DB)

# After the tree the clocks are propagated, and a routed database is
# extracted.
set ring_stage placed
if {[info exists ::env(RING_STAGE)]} {
    set ring_stage $::env(RING_STAGE)
}
if {$ring_stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
if {$ring_stage eq "routed"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Registers of each unit
# ------------------------------------------------------------------------------

set unit_registers {}
foreach register [all_registers -cells] {
    if {[regexp {^u_pad_gen\.g_unit\[(\d+)\]\.} [get_full_name $register] -> unit]} {
        dict lappend unit_registers $unit $register
    }
}
set units [lsort -integer [dict keys $unit_registers]]
if {[llength $units] < 2} {
    error "ring_hops: found [llength $units] round units"
}

# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------

# Hop i runs from the registers of unit i to those of the next unit, and the
# last hop returns to unit 0.
foreach unit $units {
    set next [lindex $units [expr {([lsearch $units $unit] + 1) % [llength $units]}]]
    set paths [find_timing_paths -from [dict get $unit_registers $unit] -to [dict get $unit_registers $next] \
        -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "ring_hops: no path from unit $unit to unit $next"
    }
    set path [lindex $paths 0]
    puts [format "ring_hops: %s unit %d to unit %d  slack %7.1f ps  end %s" $ring_stage $unit $next \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
