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

# Hide the lower grid and the rails, which would cover the cells at this scale.
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(OUT_IMAGE)
