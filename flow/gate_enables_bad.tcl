# ==============================================================================
# gate_enables_bad.tcl: one inferred gate enabled from a port
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(BAD_DB)

set block [ord::get_db_block]
set port_net [[$block findBTerm n_req_valid] getNet]
foreach inst [$block getInsts] {
    if {[string match *clockgate* [$inst getName]]} {
        set enable [$inst findITerm ENA]
        $enable disconnect
        $enable connect $port_net
        puts "gate_enables_bad: [$inst getName] enabled from n_req_valid"
        break
    }
}

write_db $build_dir/gate_enables_bad.odb
