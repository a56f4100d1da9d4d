source [file dirname [info script]]/load_corner.tcl

set mode $::env(MODE)
set report $::env(REPORT)
file mkdir [file dirname $report]

# limits in ps, from the specification's floorplan section
set limits {insertion 350 skew 80 root 80 tree 270 port_spread 30}
foreach name [dict keys $limits] {
  set variable [string toupper $name]_LIMIT
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set limits $name $::env($variable)
  }
}

read_mode $mode
extract_layout [file rootname $report].spef

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# a figure that the timer cannot give stops the check
proc arrival {object kind} {
  set value [get_property $object arrival_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    puts "error: no $kind arrival at [get_full_name $object] in mode $::mode"
    exit 1
  }
  return $value
}

# clock roots in u_clocks, each the output of its last gate
set roots {}
foreach {name pattern} {
  core u_clocks/u_core_root/*
  fab u_clocks/u_fab_root/u_output/*
  rx0 u_clocks/u_rx0_root/u_output/*
  rx1 u_clocks/u_rx1_root/u_output/*
} {
  set outputs [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    puts "error: [llength $outputs] output pins under $pattern, expected the root's one"
    exit 1
  }
  dict set roots $name $outputs
}

proc is_macro {cell} {
  return [string match fakeregfile_* [get_property $cell ref_name]]
}

proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# clock sinks below each root, through the tree's buffers and no further than a register
set sink_root {}
dict for {name root} $roots {
  set front [list $root]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock] || [is_macro $cell]} {
          dict set sink_root $load_name $name
        } elseif {![is_register $cell]} {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
}

# clock edges at the source ports, so latency counts from the port
set sources {}
foreach clock [all_clocks] {
  set port [get_property $clock sources]
  dict set sources [get_name $clock] [list [arrival $port max_rise] [arrival $port max_fall] \
    [arrival $port min_rise] [get_property $clock period]]
}

# every register and macro clock pin, with its clock and tree
# the register files' write clocks have no check of their own, so the timer does not list them as register clocks
set clock_pins [all_registers -clock_pins]
set clock_pin_names [lmap pin $clock_pins {get_full_name $pin}]
foreach cell [get_cells -filter "ref_name =~ fakeregfile_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && [get_full_name $pin] ni $clock_pin_names} {
      lappend clock_pins $pin
    }
  }
}
set sinks {}
set unclocked 0
foreach pin $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    puts "error: [get_full_name $pin] is reached by [join $clocks {, }], so its latency has no single source"
    exit 1
  }
  set name [get_full_name $pin]
  set root port
  if {[dict exists $sink_root $name]} {
    set root [dict get $sink_root $name]
  }
  set kind [expr {[is_macro [get_cells -of_objects $pin]] ? "macro" : "register"}]
  dict set sinks $name [dict create pin $pin clock [lindex $clocks 0] root $root kind $kind]
}

# late and early latencies with the SDC's derates
dict for {name sink} $sinks {
  lassign [dict get $sources [dict get $sink clock]] port_rise port_fall port_early
  dict set sinks $name ocv_late [expr {[arrival [dict get $sink pin] max_rise] - $port_rise}]
  dict set sinks $name ocv_early [expr {[arrival [dict get $sink pin] min_rise] - $port_early}]
}

# the targets are on plain latency, so derates come off here
unset_timing_derate

# rise and fall latencies, each of which must lie within half a period to be matched to its edge
proc latencies {object clock} {
  lassign [dict get $::sources $clock] port_rise port_fall port_early period
  set rise [expr {[arrival $object max_rise] - $port_rise}]
  set fall [expr {[arrival $object max_fall] - $port_fall}]
  foreach value [list $rise $fall] {
    if {$value < 0 || $value >= $period / 2.0} {
      puts "error: latency [format %.1f $value] ps at [get_full_name $object] cannot be told from the other edge"
      exit 1
    }
  }
  return [list $rise $fall]
}
dict for {name sink} $sinks {
  lassign [latencies [dict get $sink pin] [dict get $sink clock]] rise fall
  dict set sinks $name rise $rise
  dict set sinks $name fall $fall
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# the mode's core clock and its root latency
set core_clock [dict get {rate_a clk_a rate_b clk_b scan_shift scan_clk} $mode]
set functional [expr {$mode ne "scan_shift"}]
lassign [latencies [dict get $roots core] $core_clock] root_rise root_fall

# register trees by clock and root
set trees {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "register"} {
    dict lappend trees "[dict get $sink clock] [dict get $sink root]" $name
  }
}

set lines {}
lappend lines "clock trees, mode $mode, corner $corner, extracted, clocks propagated"
lappend lines "latency in ps from the clock port to the register clock pins without derates, and ocv skew as late max minus early min with the SDC's derates"
lappend lines ""
lappend lines [format "%-18s %6s %7s %7s %7s %7s %9s  %s" tree sinks min max mean skew "ocv skew" limits]
set core_tree "$core_clock core"
set fab_tree "clk_fab fab"
foreach tree [lsort [dict keys $trees]] {
  set names [dict get $trees $tree]
  lassign [stats [lmap name $names {dict get $sinks $name rise}]] low high mean
  set ocv_skew [expr {[tcl::mathfunc::max {*}[lmap name $names {dict get $sinks $name ocv_late}]] \
    - [tcl::mathfunc::min {*}[lmap name $names {dict get $sinks $name ocv_early}]]}]
  set skew [expr {$high - $low}]
  dict set tree_mean $tree $mean
  set limit_text ""
  if {$functional && $tree in [list $core_tree $fab_tree]} {
    set limit_text "insertion [dict get $limits insertion], skew [dict get $limits skew]"
    if {$high > [dict get $limits insertion]} {
      fail "$tree insertion [format %.1f $high] ps over [dict get $limits insertion]"
    }
    if {$skew > [dict get $limits skew]} {
      fail "$tree skew [format %.1f $skew] ps over [dict get $limits skew]"
    }
  }
  if {$tree eq $core_tree} {
    set core_high $high
  }
  lappend lines [format "%-18s %6d %7.1f %7.1f %7.1f %7.1f %9.1f  %s" $tree [llength $names] $low $high $mean $skew $ocv_skew $limit_text]
}
if {$functional && ![dict exists $trees $core_tree]} {
  fail "no registers below the core clock mux on $core_clock"
}
if {$functional && ![dict exists $trees $fab_tree]} {
  fail "no registers on the clk_fab tree"
}
if {$unclocked} {
  lappend lines "$unclocked clock pins reached by no clock in this mode"
}

# core root logic, port to mux output, and the tree below it
if {[info exists core_high]} {
  set below [expr {$core_high - $root_rise}]
  lappend lines ""
  lappend lines [format "core root logic, %s to %s: %.1f ps%s" $core_clock [get_full_name [dict get $roots core]] $root_rise \
    [expr {$functional ? ", limit [dict get $limits root]" : ""}]]
  lappend lines [format "core tree below the mux output, longest: %.1f ps%s" $below \
    [expr {$functional ? ", limit [dict get $limits tree]" : ""}]]
  if {$functional && $root_rise > [dict get $limits root]} {
    fail "core root logic [format %.1f $root_rise] ps over [dict get $limits root]"
  }
  if {$functional && $below > [dict get $limits tree]} {
    fail "core tree below the mux [format %.1f $below] ps over [dict get $limits tree]"
  }
}

# clk_fab registers on port paths, found from the paths of the fabric ports
if {$functional} {
  set port_registers {}
  set inputs [get_ports {pbus_in* ring_in_*}]
  set outputs [get_ports {pbus_out* ring_out_* mac_*}]
  set ends [lmap path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  set starts [lmap path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path startpoint
  }]
  foreach pin [concat $ends $starts] {
    foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $cell_pin is_register_clock]} {
        dict set port_registers [get_full_name $cell_pin] 1
      }
    }
  }
  set groups {u_feedthrough 0 u_ring 0 u_mac_fifo 0 other 0}
  set values {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $sinks $name] || [dict get $sinks $name clock] ne "clk_fab"} {
      fail "port register $name is not on clk_fab"
      continue
    }
    set group other
    foreach prefix {u_feedthrough u_ring u_mac_fifo} {
      if {[string match $prefix.* $name]} {
        set group $prefix
      }
    }
    dict incr groups $group
    lappend values [dict get $sinks $name rise]
  }
  lappend lines ""
  if {[llength $values] == 0} {
    fail "no clk_fab port registers found"
  } else {
    lassign [stats $values] low high mean
    set spread [expr {max($high - $mean, $mean - $low)}]
    lappend lines [format "clk_fab port registers: %d (feedthrough %d, ring %d, mac fifo %d, other %d), mean %.1f ps, %.1f to %.1f, furthest %.1f from the mean, limit %s" \
      [llength $values] [dict get $groups u_feedthrough] [dict get $groups u_ring] [dict get $groups u_mac_fifo] \
      [dict get $groups other] $mean $low $high $spread [dict get $limits port_spread]]
    if {$spread > [dict get $limits port_spread]} {
      fail "clk_fab port registers [format %.1f $spread] ps from their mean, over [dict get $limits port_spread]"
    }
    foreach group {u_feedthrough u_ring u_mac_fifo} {
      if {[dict get $groups $group] == 0} {
        fail "no port registers in $group"
      }
    }
  }
}

# register file clock pins, against the mean of their tree's registers
lappend lines ""
set macro_pins [lsort [dict keys [dict filter $sinks script {name sink} {expr {[dict get $sink kind] eq "macro"}}]]]
set width [tcl::mathfunc::max 23 {*}[lmap name $macro_pins {string length $name}]]
lappend lines [format "%-*s %-18s %7s %9s" $width "register file clock pin" tree latency "from mean"]
foreach name $macro_pins {
  set sink [dict get $sinks $name]
  set tree "[dict get $sink clock] [dict get $sink root]"
  set offset [expr {[dict exists $tree_mean $tree] ? [format %+.1f [expr {[dict get $sink rise] - [dict get $tree_mean $tree]}]] : "-"}]
  lappend lines [format "%-*s %-18s %7.1f %9s" $width $name $tree [dict get $sink rise] $offset]
}

# duty cycle of the core clock at the mux output and at its registers
if {[dict exists $trees $core_tree]} {
  set period [lindex [dict get $sources $core_clock] 3]
  set half [expr {$period / 2.0}]
  set names [dict get $trees $core_tree]
  set highs [lmap name $names {expr {$half + [dict get $sinks $name fall] - [dict get $sinks $name rise]}}]
  lassign [stats [lmap name $names {dict get $sinks $name rise}]] rise_low rise_high
  lassign [stats [lmap name $names {dict get $sinks $name fall}]] fall_low fall_high
  lassign [stats $highs] high_low high_high
  set root_high [expr {$half + $root_fall - $root_rise}]
  lappend lines ""
  lappend lines [format "duty cycle of %s, period %.3f ps, from rise and fall latencies without derates" $core_clock $period]
  lappend lines [format "%-20s %15s %15s %15s %15s" point "rise latency" "fall latency" high low]
  lappend lines [format "%-20s %15.1f %15.1f %15.1f %15.1f" "mux output" $root_rise $root_fall $root_high [expr {$period - $root_high}]]
  lappend lines [format "%-20s %15s %15s %15s %15s" "registers" \
    [format "%.1f-%.1f" $rise_low $rise_high] [format "%.1f-%.1f" $fall_low $fall_high] \
    [format "%.1f-%.1f" $high_low $high_high] [format "%.1f-%.1f" [expr {$period - $high_high}] [expr {$period - $high_low}]]]
}

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
} elseif {$functional} {
  lappend lines "pass: every target met in mode $mode at corner $corner"
} else {
  lappend lines "pass: figures only, the targets are set for the functional modes"
}
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
