# ==============================================================================
# macro_place.tcl: pad rows, tags, buffers, halos and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

set site_width 0.054
set row_height 0.270
set halo       2.0

proc snap {value step origin} {
    expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}
}

# Instances by their RTL path, without the netlist's escapes.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] [$inst getName]
    }
}

proc place_at {name x y orient} {
    global macros site_width row_height core_left core_bottom
    set x [snap $x $site_width $core_left]
    set y [snap $y $row_height $core_bottom]
    place_macro -macro_name [dict get $macros $name] -location [list $x $y] -orientation $orient
}

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

# Macro m = {way, block, set[8]} sits in the north row for set[8] = 0 and the
# south row for set[8] = 1. Inside a row, {way, block} runs west to east, and
# each pair of blocks faces one pin channel: MY puts the west macro's pins on
# its east edge. Back-to-back macros of neighbouring pairs stand 1 um apart.
set pad_width  16.72
set pad_height 84.0
set back_gap   1.0

# A derivative that is wider than the release keeps the release's pad row,
# so that its pin channels, pins and M7 channels stay where the neighbours
# expect them. The extra width then lies east of the row.
set row_width [setting pad_row_width $core_width]

set channel [expr {($row_width - 16 * $pad_width - 7 * $back_gap) / 8}]
set channel [expr {$site_width * floor($channel / $site_width)}]
set pair_pitch [expr {2 * $pad_width + $channel + $back_gap}]
set row_start  [expr {$core_left + ($row_width - 8 * $pair_pitch + $back_gap) / 2}]

set north_y [expr {$core_top - $pad_height}]
set north_y [expr {$core_bottom + $row_height * floor(($north_y - $core_bottom) / $row_height)}]
set south_y $core_bottom

for {set m 0} {$m < 32} {incr m} {
    set row_index [expr {$m >> 1}]
    set pair      [expr {$row_index >> 1}]
    set x [expr {$row_start + $pair * $pair_pitch}]
    if {$row_index & 1} {
        set x [expr {$x + $pad_width + $channel}]
        set orient R0
    } else {
        set orient MY
    }
    set y [expr {($m & 1) ? $south_y : $north_y}]
    place_at "u_pad_store.g_macro\[$m\].u_sram.u_macro" $x $y $orient
}

# ------------------------------------------------------------------------------
# Centre band
# ------------------------------------------------------------------------------

set band_bottom [expr {$south_y + $pad_height + $halo}]
set band_top    [expr {$north_y - $halo}]

# Tags sit on the band's north edge, next to the request inputs and the
# lookup, as four face-to-face pairs of one way each.
set tag_width   8.36
set tag_height  42.0
set tag_channel 8.0
set tag_pitch   [expr {2 * $tag_width + $tag_channel + $back_gap}]
set tag_start   [expr {$core_left + 0.22 * $row_width}]

for {set t 0} {$t < 8} {incr t} {
    set x [expr {$tag_start + ($t >> 1) * $tag_pitch}]
    if {$t & 1} {
        set x [expr {$x + $tag_width + $tag_channel}]
        set orient R0
    } else {
        set orient MY
    }
    place_at "u_tag_store.g_macro\[$t\].u_sram.u_macro" $x [expr {$band_top - $tag_height}] $orient
}

# The read-return buffer waits on the band's north edge, on the way from the
# south read data to the north outputs. The write-data buffer waits on the
# south edge, on the way to the south write data. The halves stand a pin
# channel of the pad rows apart, because 8 um overflowed at their pins, and
# each pair stands one channel off its pad row, because a 2 um slit against
# the row's halo overflowed at its corner. Both halves stand in R0, because
# the router left about 670 violations at the M4 pins of the mirrored one.
set buffer_width   8.36
set buffer_height  33.6
set buffer_channel 12.5

foreach {path x y} [list \
    u_read_path  [expr {$core_left + 0.66 * $row_width}] [expr {$band_top - $buffer_height - $buffer_channel}] \
    u_write_path [expr {$core_left + 0.54 * $row_width}] [expr {$band_bottom + $buffer_channel}]] {
    place_at "$path.g_buffer\[1\].u_sram.u_macro" $x $y R0
    place_at "$path.g_buffer\[0\].u_sram.u_macro" [expr {$x + $buffer_width + $buffer_channel}] $y R0
}

foreach name [dict values $macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# The halo is kept by cutting the rows around each macro.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# A row piece in a pin channel is shorter than the tap rule's step, so it may
# get no tap of its own. Each piece without one gets a tap at its middle.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}

set tap_cell [[ord::get_db] findMaster $tap_master]
set site_dbu [expr {round($site_width * $dbu)}]
set short_rows 0
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $tap_distance * $dbu} continue
    incr short_rows
    set served 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set served 1 }
        }
    }
    if {$served} continue
    set x [expr {[$box xMin] + $site_dbu * (([$box dx] - [$tap_cell getWidth]) / 2 / $site_dbu)}]
    set tap [odb::dbInst_create $block $tap_cell "CHANNEL_TAP_$added_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
    incr added_taps
}

puts "macro_place: $short_rows row pieces shorter than $tap_distance um, $added_taps given a tap of their own"
puts [format "macro_place: pin channel %.3f um, pair pitch %.3f um" $channel $pair_pitch]
puts [format "macro_place: centre band %.3f to %.3f um" $band_bottom $band_top]

write_db $build_dir/2_2_macro_place.odb
