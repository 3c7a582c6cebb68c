# ==============================================================================
# pdn.tcl: M7 reservation and the power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_3_pin_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

# A third of the M7 tracks belongs to the channel's PHY buses. They run as
# full-height channels, one over the middle of each pad macro column, so the
# pin channels between the pad macros stay open for the block's own M7.
set pad_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    dict set pad_columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set pad_columns [lsort -integer [dict keys $pad_columns]]

set m7       [$tech findLayer M7]
set m7_pitch [$m7 getPitchX]
set reserved_tracks [expr {int(ceil(([$die dx] / double($m7_pitch)) / 3.0 / [llength $pad_columns]))}]
set reserved_width  [expr {$reserved_tracks * $m7_pitch}]

set reserved {}
foreach centre $pad_columns {
    set left [expr {$centre - $reserved_width / 2}]
    set left [expr {$left - ($left % $m7_pitch)}]
    set right [expr {$left + $reserved_width}]
    odb::dbObstruction_create $block $m7 $left [$die yMin] $right [$die yMax]
    lappend reserved [list $left $right]
}

puts [format "pdn: M7 reservation %d channels of %d tracks (%.3f um)" \
    [llength $reserved] $reserved_tracks [expr {$reserved_width / double($dbu)}]]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 stand for the top's grid and carry the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.00 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 20.00 -offset 4.000

# The centre band carries most of the logic power, so a second set of M8
# straps halves the pitch between the pad rows.
set band_bottom 0
set band_top    [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set core_bottom [[$block getCoreArea] yMin]
set band_offset [expr {($band_bottom - $core_bottom) / double($dbu) + 14.0}]
set band_straps [expr {int(($band_top - $band_bottom) / double($dbu) / 20.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.00 \
    -offset $band_offset -number_of_straps $band_straps

# The write buffer macros and the ring sit between two rows of VSS bumps,
# and the band's M6 straps carried most of the lateral current there, so
# the band also gets a second set of M6 straps, midway between the first.
set m6_band_first [expr {int(ceil(($band_bottom - $core_bottom) / double($dbu) / 5.40))}]
set m6_band_offset [expr {0.513 + 2.70 + 5.40 * $m6_band_first}]
set m6_band_straps [expr {int(($band_top - $core_bottom) / double($dbu) / 5.40) - $m6_band_first - 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 \
    -offset $m6_band_offset -number_of_straps $m6_band_straps
puts [format "pdn: %d extra M6 strap pairs over the band from %.3f um" $m6_band_straps $m6_band_offset]

# A derivative whose band draws more current adds a second M5 and M7 set
# midway between the first. Both layers run north to south, so the sets
# cross the pad rows too, where the macros leave M5 and M7 free.
if {[setting second_m5_m7_sets 0]} {
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 3.000
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 7.400
    puts "pdn: second M5 and M7 sets"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Macro supply pins are M4 rails, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Reservation check
# ------------------------------------------------------------------------------

set intruders 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers {}
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach via_box [$via getBoxes] { lappend layers [[$via_box getTechLayer] getName] }
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
            if {"M7" ni $layers} continue
            foreach span $reserved {
                if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                    incr intruders
                }
            }
        }
    }
}
puts "pdn: grid shapes on M7 in the reserved channels: $intruders"
if {$intruders} {
    error "pdn: the grid enters the M7 reservation"
}

write_db $build_dir/2_4_pdn.odb
