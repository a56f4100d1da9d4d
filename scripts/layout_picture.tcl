set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}

# a placed layout at a small size draws no single cells, so it shows their density in 2 um bins
if {[info exists ::env(DENSITY)] && $::env(DENSITY)} {
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  lappend options -display_option {{Heat Maps/Placement Density} true}
}

# cells, macros and pins, without supply wires
save_image -width $width {*}$options $::env(IMAGE)
