# ==============================================================================
# ir_bist.tcl: static drop of one rail per pad macro group
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set work_dir     $::env(IR_WORK_DIR)
set net_name     $::env(IR_NET)

# Kit views and the routed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IR_DEF)

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------

# Sheet resistance in ohms per square is the platform's setRC.tcl value per
# um times the layer's minimum width, and a cut's resistance is its via value.
# The platform gives M8 and M9 none, so they take M7's value, as the sign-off
# IR analysis does.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    M1  1.268    M2  0.832    M3  0.654    M4  0.487    M5  0.463
    M6  0.380    M7  0.401    M8  0.401    M9  0.401
    V1  17.2     V2  17.2     V3  17.2     V4  11.8     V5  11.8
    V6  8.2      V7  8.2      V8  6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# Rows are group, instance and watts. The tables must cover every instance
# of the layout, because no Liberty is read to give the rest a power.
proc set_powers {path group} {
    set count 0
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] row_group name watts
        if {$row_group ne $group} continue
        set_pdnsim_inst_power -inst $name -power $watts
        incr count
    }
    close $handle
    return $count
}

set cell_count [set_powers $work_dir/cells.tsv all]
puts "ir_bist: $cell_count instances from the power run"

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set groups {}
set handle [open $work_dir/groups.tsv r]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set group [lindex [split $line \t] 0]
    if {$group ni $groups} { lappend groups $group }
}
close $handle

set inst_count [llength [[ord::get_db_block] getInsts]]
foreach group $groups {
    set pad_count [set_powers $work_dir/groups.tsv $group]
    puts "ir_bist: group $group, $pad_count pad macros"
    if {$cell_count + $pad_count != $inst_count} {
        error "ir_bist: the tables give [expr {$cell_count + $pad_count}] of $inst_count instances"
    }
    analyze_power_grid -net $net_name -vsrc $work_dir/$net_name.vsrc \
        -voltage_file $work_dir/$net_name.group_$group.voltage.csv
}

puts "ir_bist: $net_name done"
