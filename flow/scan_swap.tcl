# ==============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_4_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The test-mode clear must run while scan is enabled, so its done flag and
# counter stay plain flops.
set keep_plain {u_test_ctrl.*clear_done* u_test_ctrl.*clear_count*}

# The scan flop has two pins more than the plain one, so each flop is built
# anew under its own name and takes over the plain flop's nets.
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

set swapped 0
set kept    0
set kept_by_pattern {}
foreach inst $plain_flops {
    set name [string map {\\ {}} [$inst getName]]
    set plain 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} {
            set plain 1
            dict incr kept_by_pattern $pattern
        }
    }
    if {$plain} {
        incr kept
        continue
    }

    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}

global_connect

puts "scan_swap: $swapped flops swapped, $kept kept plain"
foreach pattern $keep_plain {
    if {![dict exists $kept_by_pattern $pattern]} {
        error "scan_swap: no flop matches $pattern"
    }
}

if {[dict exists $settings spare_cluster]} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

write_db $build_dir/2_5_scan_swap.odb
