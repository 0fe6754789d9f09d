# Layout picture

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(IN_DEF)

# Supply nets are hidden, since the rails would cover the cells at this scale.
set width 2000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT_IMAGE)
