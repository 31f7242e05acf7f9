set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform_dir/lef/fakeram7_*.lef]] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $build_dir/d2da_final.def

# Routed layout without the supply straps
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/d2da_final.png
