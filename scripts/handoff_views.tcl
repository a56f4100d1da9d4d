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

if {"liberty" in $views} {
  set name materon_pcs_${mode}_$corner
  write_timing_model -library_name $name -cell_name $design $directory/$name.lib
}

if {"lef" in $views} {
  write_abstract_lef $directory/materon_pcs.lef
}

if {"sdc" in $views} {
  write_sdc $directory/materon_pcs_$mode.sdc
}
