set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros and pins, without supply wires
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
