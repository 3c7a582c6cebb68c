# ==============================================================================
# pin_place.tcl: port sides and order along each edge
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_2_macro_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# The centre band lies between the two pad rows.
set band_bottom 0.0
set band_top    [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set low  [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$low < $band_top / 2} {
        set band_bottom [expr {max($band_bottom, $high)}]
    } else {
        set band_top [expr {min($band_top, $low)}]
    }
}

proc ports {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }
}

# ------------------------------------------------------------------------------
# Pins of a drop-in derivative
# ------------------------------------------------------------------------------

# A derivative that replaces the release beside the same neighbours takes
# the layer, size and position of every pin from the release's pin
# placement. North pins move up to its taller edge, and the west pins keep
# their heights, which lie in its centre band too.
proc place_pins_as {reference} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

    set def [open $reference]
    set text [read $def]
    close $def
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
    regexp {DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)} $text -> reference_top
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "pin_place: no pins in $reference"
    }

    set placed {}
    foreach entry [split [string map {" ;\n" "\x01"} $pins_text] "\x01"] {
        if {![regexp {^\s*- (\S+) } $entry -> name]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
            error "pin_place: no shape for $name in $reference"
        }
        if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
            error "pin_place: $name is not placed in $reference"
        }
        set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
        set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
        if {$centre_x > 1.0 && $y > $reference_top / 2} {
            set centre_y $die_top
        } elseif {$centre_x > 1.0} {
            set centre_y 0.0
        }
        set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
        place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size $size \
            -force_to_die_boundary
        dict set placed $name 1
    }

    foreach bterm [$block getBTerms] {
        if {![dict exists $placed [$bterm getName]]} {
            error "pin_place: [$bterm getName] has no pin in $reference"
        }
    }
    puts "pin_place: [dict size $placed] pins placed as in $reference"
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
    place_pins_as $::env(PIN_REFERENCE_DEF)
    write_db  $build_dir/2_3_pin_place.odb
    write_def $build_dir/2_3_pin_place.def
    exit
}

# ------------------------------------------------------------------------------
# North and south edges
# ------------------------------------------------------------------------------

# Every north and south wire crosses a pad row in one of its pin channels.
# Spans by bus put 130 pins into two or three channels and overflowed them,
# so the pins of each edge may take any channel.
set_io_pin_constraint -region top:* -pin_names [ports n_*]
set_io_pin_constraint -region bottom:* -pin_names [ports s_*]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Only the centre band is open on the west edge, because the pad rows block
# M4 there. APB comes first from the north, then clocks and resets, then test.
set band_height [expr {$band_top - $band_bottom}]
proc west {low high} {
    global band_bottom band_height
    format "left:%.2f-%.2f" [expr {$band_bottom + $low * $band_height}] [expr {$band_bottom + $high * $band_height}]
}

set_io_pin_constraint -region [west 0.55 0.98] -pin_names [ports apb_*]
set_io_pin_constraint -region [west 0.40 0.55] -pin_names {clk rst_n pclk presetn}
set_io_pin_constraint -region [west 0.02 0.40] -pin_names [concat test_mode scan_en [ports scan_in*] [ports scan_out*]]

# ------------------------------------------------------------------------------
# Pad macro shadows
# ------------------------------------------------------------------------------

# The pad rows stand 1.1 um from the north and south edges, so a pin below a
# pad macro must run along the edge to the next pin channel. Such jogs
# overflowed global routing there, so pins go only where the channels meet
# the edge.
set shadows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set edge [expr {[$box yMin] < [$die yMax] / 2 ? "bottom" : "top"}]
    lappend shadows -exclude [format "%s:%.2f-%.2f" $edge \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    {*}$shadows

write_db  $build_dir/2_3_pin_place.odb
write_def $build_dir/2_3_pin_place.def
