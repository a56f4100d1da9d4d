# delay file of the routed layout at one corner, for the timed rate-switch bench
source [file dirname [info script]]/load_corner.tcl
read_spef $::env(SPEF)

# the inputs driven as the mode constraints drive them; no clocks and no case analysis, so that every arc of
# the clock unit keeps its delay whichever mode the bench runs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
write_sdf -digits 4 -no_timestamp $::env(SDF)
if {![file exists $::env(SDF)] || [file size $::env(SDF)] == 0} {
  puts "error: no delay file written"
  exit 1
}
puts "delay file: $::env(SDF)"
