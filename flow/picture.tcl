# ==============================================================================
# picture.tcl: small pictures of the layout and the ECO
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set picture      $::env(PICTURE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Placed: the layers are turned off, so that the power grid does not hide the
# outlines of macros and cells. Routed: the supply nets, the M8 and M9
# straps that stand for the chip's grid, and the M7 reservation are left out,
# so that the signal wires show.
if {$picture eq "placed"} {
    save_image -width 640 -display_option {Layers/* false} $::env(PICTURE_FILE)
} elseif {$picture eq "eco"} {
    # The ECO's cells, the registers that drive them and their loads, in a
    # box 3 um wider on each side. The cells are highlighted with the nets
    # that were routed again, and the layers are turned off, so that the
    # cells show.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region {}
    foreach name $::env(PICTURE_CELLS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name"
        }
        lappend region $inst
        select -type Inst -name $name -highlight 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            select -type Net -name [$net getName] -highlight 1
            foreach other [$net getITerms] {
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    lappend region [$other getInst]
                }
            }
        }
    }
    set xs {}
    set ys {}
    foreach inst $region {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($units) - 3}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($units) + 3}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($units) - 3}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($units) + 3}]
    save_image -width 320 -area [list $x0 $y0 $x1 $y1] -display_option {Layers/* false} $::env(PICTURE_FILE)
} else {
    save_image -width 800 \
        -display_option {Layers/M9 false} \
        -display_option {Layers/M8 false} \
        -display_option {Layers/V8 false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Blockages/Routing false} \
        $::env(PICTURE_FILE)
}
