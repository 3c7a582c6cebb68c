# ==============================================================================
# picture.tcl: small pictures of the placed and routed layout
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
