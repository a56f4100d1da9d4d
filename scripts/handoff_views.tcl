source [file dirname [info script]]/load_corner.tcl

set mode $::env(MODE)
set views $::env(VIEWS)
set directory $::env(HANDOFF_DIR)
file mkdir $directory

read_mode $mode
if {"spef" in $views} {
  extract_layout $directory/materon_pcs_$corner.spef 1
} else {
  extract_layout $directory/sessions/${mode}_$corner.spef
}

# the writer's model goes to the sessions folder, and the view is made from it once its clock pins have their bounds
if {"liberty" in $views} {
  set name materon_pcs_${mode}_$corner
  write_timing_model -library_name $name -cell_name $design $directory/sessions/$name.lib
}

if {"lef" in $views} {
  write_abstract_lef $directory/materon_pcs.lef
}

if {"sdc" in $views} {
  write_sdc $directory/materon_pcs_$mode.sdc
}

# the figures set an input transition on the clock ports, so they come after every view
if {"figures" in $views} {
  source [file dirname [info script]]/clock_figures.tcl
}
