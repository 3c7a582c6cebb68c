# ==============================================================================
# picture.tcl: small picture of the placed layout
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/3_place.def

# The viewer takes one display option per picture. Turning the layers off
# keeps the power grid from hiding the outlines of macros and cells.
save_image -width 640 -display_option {Layers/* false} doc/placed.png
