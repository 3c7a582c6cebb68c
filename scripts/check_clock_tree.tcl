# ==============================================================================
# check_clock_tree.tcl: clock arrival, skew and SRAM offset after routing
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup_corners.tcl]

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Every limit must be given. A missing or malformed one stops the check.
proc limit {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "check_clock_tree: $name must give a limit in ps"
    }
    return $::env($name)
}

set sram_offset          [limit CLOCK_SRAM_OFFSET_PS]
set sram_tolerance       [limit CLOCK_SRAM_TOLERANCE_PS]
set clk_skew_limit       [limit CLOCK_SKEW_LIMIT_PS]
set clk_insertion_limit  [limit CLOCK_INSERTION_LIMIT_PS]
set pclk_skew_limit      [limit PCLK_SKEW_LIMIT_PS]
set pclk_insertion_limit [limit PCLK_INSERTION_LIMIT_PS]

set database $build_dir/final.odb
if {[info exists ::env(CLOCK_CHECK_DB)]} {
    set database $::env(CLOCK_CHECK_DB)
}
set summary_path $build_dir/reports/clock_tree.txt
if {[info exists ::env(CLOCK_CHECK_SUMMARY)]} {
    set summary_path $::env(CLOCK_CHECK_SUMMARY)
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Mean of the early and late arrival of the rising clock edge at a pin, as
# the tree stage measures it. A pin without that arrival stops the check.
proc clock_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "check_clock_tree: no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of the flops of a clock. Macros and clock gates are left out,
# because the tree clocks the macros early on purpose and each gate sits
# ahead of the flops it drives. The timer does not flag the SRAM views as
# macros, so they are found as blocks in the database.
proc register_clock_pins {clock macros} {
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} {
        error "check_clock_tree: [llength $falling] $clock registers on the falling edge, which the check does not time"
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[dict exists $macros [get_full_name $cell]]} continue
        if {[get_property $cell is_clock_gate] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    if {![llength $pins]} {
        error "check_clock_tree: no $clock register found"
    }
    return $pins
}

proc arrival_figures {clock pins corner} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [clock_arrival $clock $pin $corner] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set values [lmap entry $arrivals { lindex $entry 0 }]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    dict create count [llength $values] \
        min [lindex $low 0] mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] max [lindex $high 0] \
        skew [expr {[lindex $high 0] - [lindex $low 0]}] earliest [lindex $low 1] latest [lindex $high 1]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

set macros {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [string map {\\ {}} [$inst getName]] 1
    set found 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
            incr found
        }
    }
    if {!$found} {
        error "check_clock_tree: [$inst getName] has no clock pin"
    }
}
puts "check_clock_tree: [dict size $macros] macros, [llength $sram_pins] macro clock pins"
if {[dict size $macros] != 44} {
    error "check_clock_tree: [dict size $macros] macros found, 44 expected"
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

set misses {}
set summary [open $summary_path w]
puts $summary [format "%-32s %s" database [file normalize $database]]

foreach clock {clk pclk} {
    set pins [register_clock_pins $clock $macros]
    foreach corner $corners {
        set figures [arrival_figures $clock $pins $corner]
        set figure($clock,$corner) $figures
        puts $summary [format "%-32s %d" ${clock}_${corner}_registers [dict get $figures count]]
        foreach key {min mean max} {
            puts $summary [format "%-32s %.1f" ${clock}_${corner}_insertion_${key}_ps [dict get $figures $key]]
        }
        puts $summary [format "%-32s %.1f" ${clock}_${corner}_skew_ps [dict get $figures skew]]
        puts $summary [format "%-32s %s" ${clock}_${corner}_earliest [dict get $figures earliest]]
        puts $summary [format "%-32s %s" ${clock}_${corner}_latest [dict get $figures latest]]
    }
}

puts [format "%-64s %9s %9s %9s %9s" "macro clock pin" "slow (ps)" offset "fast (ps)" offset]
foreach corner $corners {
    set offsets($corner) {}
}
set worst_pin ""
set worst_miss -1.0
foreach name $sram_pins {
    set line [format "%-64s" [string map {\\ {}} $name]]
    foreach corner $corners {
        set at [clock_arrival clk [get_pins $name] $corner]
        set offset [expr {[dict get $figure(clk,$corner) mean] - $at}]
        lappend offsets($corner) $offset
        append line [format " %9.1f %9.1f" $at $offset]
        if {$corner eq "slow" && abs($offset - $sram_offset) > $worst_miss} {
            set worst_miss [expr {abs($offset - $sram_offset)}]
            set worst_pin $name
        }
    }
    puts $line
}
foreach corner $corners {
    puts $summary [format "%-32s %.1f" sram_${corner}_offset_min_ps [tcl::mathfunc::min {*}$offsets($corner)]]
    puts $summary [format "%-32s %.1f" sram_${corner}_offset_max_ps [tcl::mathfunc::max {*}$offsets($corner)]]
}
puts $summary [format "%-32s %d" sram_clock_pins [llength $sram_pins]]

# ------------------------------------------------------------------------------
# Limits at the slow corner
# ------------------------------------------------------------------------------

proc compare {name value limit {where ""}} {
    global misses
    set met [expr {$value <= $limit}]
    puts [format "%-6s %-36s %7.1f ps (limit %.1f ps)%s" [expr {$met ? "ok" : "MISS"}] $name $value $limit $where]
    if {!$met} {
        lappend misses $name
    }
}

compare "clk register skew at slow" [dict get $figure(clk,slow) skew] $clk_skew_limit
compare "clk largest insertion at slow" [dict get $figure(clk,slow) max] $clk_insertion_limit
compare "pclk register skew at slow" [dict get $figure(pclk,slow) skew] $pclk_skew_limit
compare "pclk largest insertion at slow" [dict get $figure(pclk,slow) max] $pclk_insertion_limit
compare "SRAM offset from $sram_offset ps at slow" $worst_miss $sram_tolerance " at [string map {\\ {}} $worst_pin]"

puts $summary [format "%-32s %s" result [expr {[llength $misses] ? "fail" : "pass"}]]
close $summary

if {[llength $misses]} {
    error "check_clock_tree: [llength $misses] limits missed, see $summary_path"
}
puts "check_clock_tree: all limits met"
