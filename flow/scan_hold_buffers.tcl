# ==============================================================================
# scan_hold_buffers.tcl: buffers on the scan paths between flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(SCAN_HOLD_DB)

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Each scan input is followed back through buffers to the flop or port that
# feeds it, and the buffers on the way are counted.
set inputs  0
set buffers 0
set longest 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "scan_hold_buffers: [$inst getName] has an open scan input"
    }
    incr inputs
    set chain 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        incr chain
        set net [[[$driver getInst] findITerm A] getNet]
    }
    incr buffers $chain
    set longest [expr {max($longest, $chain)}]
}
if {$inputs == 0} {
    error "scan_hold_buffers: no scan flops"
}
puts "scan_hold_buffers: $inputs scan inputs, $buffers buffers on their paths, at most $longest on one"
