# ==============================================================================
# spare_cells.tcl: fixed spare cell clusters on a core grid
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set pitch   [setting spare_pitch 40.0]
set cluster [setting spare_cluster {}]

# ------------------------------------------------------------------------------
# Cluster cells
# ------------------------------------------------------------------------------

# The tie cells are told apart by their type, and the rest are placed widest
# first so that each cluster stays compact.
set tie_high ""
set tie_low  ""
set gates    {}
foreach {cell rule} $cluster {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare_cells: no cell $cell"
    }
    switch [$master getType] {
        CORE_TIEHIGH { set tie_high $master }
        CORE_TIELOW  { set tie_low  $master }
        default      { lappend gates [list $master $rule [$master getWidth]] }
    }
}
if {$tie_high eq "" || $tie_low eq "" || [llength $gates] == 0} {
    error "spare_cells: a cluster needs a TIEHI, a TIELO and gates"
}
set gates [lsort -integer -decreasing -index 2 $gates]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Macros with the floorplan's 2 um halo, and placement blockages
set keepouts {}
set margin [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Rows and occupied sites
# ------------------------------------------------------------------------------

# The rows are cut around the macros, so several rows share one y. Placed
# cells (the taps at this stage) are kept as spans of x for each row's y.
set rows_at {}
set row_height 0
foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
    set row_height [[$row getSite] getHeight]
}

set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# Site-aligned x in the row nearest to target for a cell of the given
# width, or -1 where no gap is wide enough.
proc free_x {row width target} {
    global occupied
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
    set taken {}
    if {[dict exists $occupied $row_y]} {
        set taken [lsort -integer -index 0 [dict get $occupied $row_y]]
    }
    lappend taken [list $row_end $row_end]

    set best -1
    set start $row_x
    foreach span $taken {
        lassign $span low high
        set first [expr {$row_x + (($start - $row_x + $spacing - 1) / $spacing) * $spacing}]
        set last  [expr {$row_x + ((min($low, $row_end) - $width - $row_x) / $spacing) * $spacing}]
        if {$last >= $first} {
            set x [expr {$row_x + round(double($target - $row_x) / $spacing) * $spacing}]
            set x [expr {min(max($x, $first), $last)}]
            if {$best < 0 || abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        set start [expr {max($start, $high)}]
        if {$start >= $row_end} break
    }
    return $best
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

# Points sit at the centres of a grid that divides the core evenly at about
# the pitch. A point inside a keep-out or off every row gets no cluster.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / ($pitch * $dbu)))}]
set lines   [expr {max(1, round(double($core_height) / ($pitch * $dbu)))}]

set points {}
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set px [expr {[$core xMin] + round(($i + 0.5) * $core_width / $columns)}]
        set py [expr {[$core yMin] + round(($j + 0.5) * $core_height / $lines)}]
        set free 1
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} {
                set free 0
                break
            }
        }
        set on_row 0
        if {$free} {
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
                    set on_row 1
                    break
                }
            }
        }
        if {$on_row} {
            lappend points [list $i $j $px $py]
        } else {
            incr skipped
        }
    }
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Each cell goes to the free sites nearest its grid point, within a window
# of rows above and below it.
set window [expr {round(8.0 * $dbu)}]
set row_ys [lsort -integer [dict keys $rows_at]]
set spares {}

foreach point $points {
    lassign $point i j px py
    set prefix spare_x${i}_y${j}

    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net  [odb::dbNet_create $block ${prefix}_low]
    set members [list [list $tie_high {} [$tie_high getWidth]] [list $tie_low {} [$tie_low getWidth]]]
    set members [concat $gates $members]

    set near {}
    foreach y $row_ys {
        set dy [expr {abs($y + $row_height / 2 - $py)}]
        if {$dy <= $window} {
            lappend near [list $y $dy]
        }
    }
    set near [lsort -integer -index 1 $near]

    set count {}
    foreach member $members {
        lassign $member master rule width
        set base [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] {}]]
        set index [expr {[dict exists $count $base] ? [dict get $count $base] : 0}]
        dict set count $base [expr {$index + 1}]
        set name ${prefix}_${base}_$index

        set target [expr {$px - $width / 2}]
        set best {}
        foreach entry $near {
            lassign $entry y dy
            if {[llength $best] && $dy >= [lindex $best 0]} break
            foreach row [dict get $rows_at $y] {
                set x [free_x $row $width $target]
                if {$x < 0} continue
                set cost [expr {abs($x - $target) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x $y]
                }
            }
        }
        if {![llength $best]} {
            error "spare_cells: no room for $name within [expr {$window / $dbu}] um of its grid point"
        }
        lassign $best cost row x y

        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $width}]]

        # Tie each input by the first pattern of the rule that matches its
        # pin, and give the tie cells their nets.
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set level ""
                foreach {pattern value} $rule {
                    if {[string match $pattern $pin]} {
                        set level $value
                        break
                    }
                }
                switch $level {
                    high    { $iterm connect $high_net }
                    low     { $iterm connect $low_net }
                    default { error "spare_cells: no tie level for $name/$pin" }
                }
            } elseif {[$iterm isOutputSignal] && $master eq $tie_high} {
                $iterm connect $high_net
            } elseif {[$iterm isOutputSignal] && $master eq $tie_low} {
                $iterm connect $low_net
            }
        }
        lappend spares $inst
    }
}

# Repair must neither size, move nor buffer the spares and their tie nets.
# The mark is set last, because it also refuses new connections.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------------------
# Spare cell table
# ------------------------------------------------------------------------------

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
if {[llength $points] == 0} {
    error "spare_cells: every grid point falls in a keep-out"
}

file mkdir $build_dir/reports
set table [open $build_dir/reports/spare_cells.txt w]
puts $table [format "# %-30s %-22s %9s %9s" name cell x_um y_um]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $table [format "%-32s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set summary [format "%d clusters, %d cells, %.2f%% of %d standard cells (taps and spares included), %d grid points skipped, pitch %.1f x %.1f um" \
    [llength $points] [llength $spares] [expr {100.0 * [llength $spares] / $cells}] $cells $skipped \
    [expr {double($core_width) / $columns / $dbu}] [expr {double($core_height) / $lines / $dbu}]]
puts $table "# $summary"
close $table

puts "spare_cells: $summary"
