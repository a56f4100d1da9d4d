# gatesyn tools/synth.tcl OUT_DIR SDC FILE.., for rate A, the mode that binds synthesis
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# slow corner, three thresholds, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
  read_liberty $library
}

# the equivalence check reads the same libraries
set list [open $out_dir/libraries.txt w]
puts $list [join $libraries \n]
close $list

# every flop must have a scan twin, and the reset synchronizers keep their asynchronous clear
# ICG is barred so that no gate is inferred, while the gates that pcs_clock_gate instantiates stay
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* SDF* ICG*}

# registers keep their names and values for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# the clock mux, its gates and the clock gate wrappers stay modules through layout
set_keep_hierarchy pcs_clocks pcs_clock_*

# a second build that keeps the units apart counts cells by unit
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy pcs_lane_rx pcs_lane_fifo pcs_deskew pcs_syndrome pcs_codeword_buffer pcs_kes pcs_chien pcs_correct pcs_transcode pcs_mac_fifo pcs_ring pcs_counters pcs_feedthrough
}

read_rtl -top materon_pcs -ignore_assertions $sources

# every cell on the clock paths stays as instantiated
# without dont_touch a clock gate that is always enabled would be dropped
foreach module [get_cells -hierarchical -filter "ref_name =~ pcs_clock_*"] {
  set_dont_touch $module
}

set SIGNOFF_MODE rate_a
read_sdc -read_dir /opt/signoff $sdc

# case analysis on the enable registers is lost at mapping, so rate A holds the kept gates' enables too
set_case_analysis 1 [get_pins u_clocks/u_gate_a/b]
set_case_analysis 0 [get_pins u_clocks/u_gate_b/b]

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 3000 -format end > $out_dir/slack.txt
report_checks -path_count 10 > $out_dir/paths.txt
set clock_slack [open $out_dir/clock_slack.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [get_clocks $name] -path_count 1 -format end > $out_dir/clock_$name.txt
  set list [open $out_dir/clock_$name.txt]
  puts $clock_slack "$name [format %.3f [get_property $clock period]] [string trim [read $list]]"
  close $list
  file delete $out_dir/clock_$name.txt
}
close $clock_slack
report_check_types > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/materon_pcs.v
