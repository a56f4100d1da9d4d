# libraries of one corner and the routed layout, from an .odb or a DEF
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set layout $::env(LAYOUT)
set design materon_pcs
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set_thread_count 4

if {[file extension $layout] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# some file names are links to a newer issue of the same library, which is read once
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[file type $lib] eq "link"} {
      set lib [file normalize [file join $lib_dir [file readlink $lib]]]
    }
    if {$lib ni $libraries} {
      lappend libraries $lib
    }
  }
}
if {[llength $libraries] != 15} {
  puts "error: expected 15 cell libraries at corner $corner, found [llength $libraries]"
  exit 1
}
foreach lib $libraries {
  read_liberty $lib
}

# the register files have a typical view only, used at every corner
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# constraints of a mode as the layout is timed after the tree
proc read_mode {mode} {
  global flow_constraints
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $flow_constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set flow_constraints [file normalize [file dirname [info script]]/../flow/constraints]

# parasitics from the routed metal, passed to the timer as SPEF
proc extract_layout {spef {keep 0}} {
  global platform_dir
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {!$keep} {
    file delete $spef
  }
}
