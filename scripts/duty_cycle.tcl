source [file dirname [info script]]/load_corner.tcl

set mode $::env(MODE)
set report $::env(REPORT)
file mkdir [file dirname $report]
if {![dict exists {rate_a clk_a rate_b clk_b} $mode]} {
  puts "error: mode $mode has no core clock from the mux, expected rate_a or rate_b"
  exit 1
}
set core_clock [dict get {rate_a clk_a rate_b clk_b} $mode]

read_mode $mode
extract_layout [file rootname $report].spef

# a figure that the timer cannot give stops the report
proc arrival {object kind} {
  set value [get_property $object arrival_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    puts "error: no $kind arrival at [get_full_name $object] in mode $::mode"
    exit 1
  }
  return $value
}

# mux output
set root [get_pins -quiet -of_objects [get_cells -quiet u_clocks/u_core_root/*] -filter "direction == output"]
if {[llength $root] != 1} {
  puts "error: [llength $root] output pins under u_clocks/u_core_root, expected the mux output alone"
  exit 1
}

# core registers, through the tree's buffers and clock gates
set registers {}
set macros 0
set front [list $root]
set seen {}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $load]
      if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        incr macros
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      } else {
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set front $next
}
if {![llength $registers]} {
  puts "error: no register below [get_full_name $root]"
  exit 1
}
foreach pin $registers {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $core_clock]} {
    puts "error: [get_full_name $pin] is reached by {$clocks}, expected $core_clock alone"
    exit 1
  }
}

set port [get_property [get_clocks $core_clock] sources]
set period [get_property [get_clocks $core_clock] period]
set half [expr {$period / 2.0}]

# rise and fall latencies of each point, early and late
proc latencies {pin} {
  global port half
  set values {}
  foreach {kind edge} {min_rise rise max_rise rise min_fall fall max_fall fall} {
    set latency [expr {[arrival $pin $kind] - [arrival $port ${kind}]}]
    if {$latency < 0 || $latency >= $half} {
      puts "error: $kind latency [format %.1f $latency] ps at [get_full_name $pin] cannot be told from the other edge"
      exit 1
    }
    dict set values $kind $latency
  }
  return $values
}

proc figures {pins} {
  global half period
  set rows {}
  foreach pin $pins {
    set value [latencies $pin]
    dict with value {
      lappend rows [list $min_rise $max_rise $min_fall $max_fall \
        [expr {$half + $max_fall - $max_rise}] \
        [expr {$half + $min_fall - $max_rise}] [expr {$half + $min_rise - $max_fall}]]
    }
  }
  return $rows
}

proc column {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

proc low {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc high {values} {
  return [tcl::mathfunc::max {*}$values]
}

# with the SDC's derates, then plain
set derated [dict create mux [figures [list $root]] registers [figures $registers]]
unset_timing_derate
set plain [dict create mux [figures [list $root]] registers [figures $registers]]

set lines {}
lappend lines "duty cycle of $core_clock, mode $mode, corner $corner, period [format %.3f $period] ps, extracted, clocks propagated"
lappend lines "latency in ps from the $core_clock port, early (min) and late (max) arrival of each edge"
lappend lines ""
lappend lines [format "%-10s %-13s %6s %8s %8s %8s %8s %8s %8s %8s %8s" point derates pins \
  "rise min" "rise max" "fall min" "fall max" "high min" "high max" "duty min" "duty max"]
foreach {setting figures} [list "SDC" $derated "none" $plain] {
  foreach {point label count} [list mux "mux output" 1 registers registers [llength $registers]] {
    set rows [dict get $figures $point]
    set highs [column $rows 4]
    lappend lines [format "%-10s %-13s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.2f%% %7.2f%%" $label $setting $count \
      [low [column $rows 0]] [high [column $rows 1]] [low [column $rows 2]] [high [column $rows 3]] \
      [low $highs] [high $highs] [expr {100.0 * [low $highs] / $period}] [expr {100.0 * [high $highs] / $period}]]
  }
}

# shortest phases: an early closing edge against a late opening edge at the same pin
lappend lines ""
lappend lines [format "%-10s %-13s %18s %18s" point derates "shortest high" "shortest low"]
foreach {setting figures} [list "SDC" $derated "none" $plain] {
  foreach {point label} {mux "mux output" registers registers} {
    set rows [dict get $figures $point]
    lappend lines [format "%-10s %-13s %15.1f ps %15.1f ps" $label $setting [low [column $rows 5]] [low [column $rows 6]]]
  }
}
if {$macros} {
  lappend lines ""
  lappend lines "$macros register file clock pins below the mux are left out"
}

lappend lines ""
set shortest [low [concat [column [dict get $plain registers] 5] [column [dict get $plain registers] 6]]]
lappend lines [format "result: %s %s, shortest core clock phase at the registers %.1f ps without derates, %.1f ps with them" \
  $mode $corner $shortest [low [concat [column [dict get $derated registers] 5] [column [dict get $derated registers] 6]]]]

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
