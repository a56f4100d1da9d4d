set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set lef $::env(TILE_LEF)
set liberty $::env(TILE_LIBERTY)
set constraints [list $::env(TILE_SDC) $::env(SHIFT_SDC)]
set report $::env(REPORT)
set directory [file dirname $report]
file mkdir $directory
set_thread_count 4

# the clock between the tiles, its uncertainties and the interface budgets in ps, as the tile's constraints set
# them: clk_fab carries the packet-buffer bus and the ring, and in scan shift scan_clk carries the scan chains,
# which have no budget
set shift [expr {$mode eq "scan_shift"}]
if {$shift} {
  set link_clock scan_clk
  set setup_uncertainty 150.0
  set groups {scan}
} else {
  set link_clock clk_fab
  set setup_uncertainty 25.0
  set groups {pbus ring}
}
set hold_uncertainty 8.0
set budgets {pbus {420 450} ring {375 375}}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "error: $text"
}

proc stop {text} {
  puts "error: $text"
  exit 1
}

# the tile's abstract, over the kit's technology
if {[catch {read_lef $platform_dir/lef/asap7_tech_1x_201209.lef} message]} {
  stop "the technology LEF does not load: $message"
}
if {[catch {read_lef $lef} message]} {
  stop "the LEF $lef does not load: $message"
}
set master [[ord::get_db] findMaster materon_pcs]
if {$master eq "NULL" || $master eq ""} {
  stop "the LEF $lef holds no macro materon_pcs"
}

# one corner's timing model of the tile
if {[catch {read_liberty $liberty} message]} {
  stop "the Liberty $liberty does not load: $message"
}
if {![llength [get_lib_cells -quiet */materon_pcs]]} {
  stop "the Liberty $liberty holds no cell materon_pcs"
}

# the tile's clocks as the hand-off constraints create them, scan_clk from those of scan shift
set periods {}
foreach file $constraints {
  if {[catch {open $file} channel]} {
    stop "the SDC $file does not open: $channel"
  }
  set text [read $channel]
  close $channel
  set created [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $text]
  if {[llength $created] / 4 != [llength [regexp -all -inline -line {^create_clock } $text]] || ![llength $created]} {
    stop "the SDC $file has create_clock lines that the test cannot read"
  }
  foreach {-> name clock_period port} $created {
    if {![dict exists $periods $port]} {
      dict set periods $port $clock_period
    }
  }
}
if {![dict exists $periods $link_clock]} {
  stop "the SDC [lindex $constraints 0] creates no $link_clock"
}
set period [dict get $periods $link_clock]

# each clock pin of the view, and each port that the constraints clock, needs a minimum period and a high and low pulse width
proc group_at {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  return {}
}

set channel [open $liberty]
set text [read $channel]
close $channel
set marked {}
foreach {-> pin head} [regexp -all -inline -line {^    pin\("([^"]+)"\) \{\n((?:      [^\n{}]*\n)*)} $text] {
  if {[string match "*\n      clock : true;\n*" "\n$head"]} {
    lappend marked $pin
  }
}
set clock_pins [lsort -unique [concat $marked [dict keys $periods]]]
foreach pin $clock_pins {
  if {$pin ni $marked} {
    fail "$pin is not a clock pin in the Liberty"
  }
  if {![dict exists $periods $pin]} {
    fail "the clock pin $pin has no clock in the hand-off constraints"
  }
  set start [string first "\n    pin(\"$pin\") \{\n" $text]
  set bounds {}
  if {$start >= 0} {
    set body [group_at $text [string first "\{" $text $start]]
    foreach group [lrange [split [string map [list "\n      timing() \{" \x01] $body] \x01] 1 end] {
      if {[regexp {timing_type : (minimum_period|min_pulse_width);} $group -> kind]
          && [regexp "related_pin : \"$pin\";" $group]
          && [string match "*rise_constraint(*" $group] && [string match "*fall_constraint(*" $group]} {
        lappend bounds $kind
      }
    }
  }
  if {"minimum_period" ni $bounds} {
    fail "$pin has no minimum period in the Liberty"
  }
  if {"min_pulse_width" ni $bounds} {
    fail "$pin has no minimum pulse width of both phases in the Liberty"
  }
}

# bit pairs that the abutment joins, upper tile's output to lower tile's input; in scan shift the pairs of
# scan chains that a top wire joins from the upper tile's scan_out to the lower tile's scan_in
set pairs {}
if {$shift} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pairs scan "scan_out\[$bit\]" "scan_in\[$bit\]"
  }
} else {
  for {set bit 0} {$bit < 576} {incr bit} {
    lappend pairs pbus "pbus_out\[$bit\]" "pbus_in\[$bit\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pairs ring "ring_out_data\[$bit\]" "ring_in_data\[$bit\]"
  }
  lappend pairs ring ring_out_sop ring_in_sop ring ring_out_valid ring_in_valid
}

# a column of two tiles, each clock on one top-level net
set netlist $directory/column_$mode.$corner.v
set clock_nets [lmap pin $clock_pins {format ".%s(%s)" $pin $pin}]
set channel [open $netlist w]
puts $channel "module column ([join $clock_pins ", "]);"
puts $channel "  input [join $clock_pins ", "];"
if {$shift} {
  puts $channel "  wire \[15:0\] scan;"
  puts $channel "  materon_pcs upper ([join $clock_nets ", "], .scan_out(scan));"
  puts $channel "  materon_pcs lower ([join $clock_nets ", "], .scan_in(scan));"
} else {
  puts $channel "  wire \[575:0\] pbus;"
  puts $channel "  wire \[15:0\] ring_data;"
  puts $channel "  wire ring_sop;"
  puts $channel "  wire ring_valid;"
  puts $channel "  materon_pcs upper ([join $clock_nets ", "], .pbus_out(pbus), .ring_out_data(ring_data), .ring_out_sop(ring_sop), .ring_out_valid(ring_valid));"
  puts $channel "  materon_pcs lower ([join $clock_nets ", "], .pbus_in(pbus), .ring_in_data(ring_data), .ring_in_sop(ring_sop), .ring_in_valid(ring_valid));"
}
puts $channel "endmodule"
close $channel
if {[catch {read_verilog $netlist; link_design column} message]} {
  stop "the column does not link: $message"
}

# upper tile straight above the lower one
set block [ord::get_db_block]
set height [$master getHeight]
set upper [$block findInst upper]
set lower [$block findInst lower]
$lower setLocation 0 0
$upper setLocation 0 $height
$lower setPlacementStatus PLACED
$upper setPlacementStatus PLACED

proc pin_shape {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]]
}

# every joined pair must meet on one layer at the shared edge; the scan pairs are joined by a top wire
set apart {}
set met 0
set pin_layers {}
foreach {group output input} $pairs {
  if {$group eq "scan"} {
    continue
  }
  set out_shape [pin_shape $upper $output]
  set in_shape [pin_shape $lower $input]
  if {![llength $out_shape] || ![llength $in_shape]} {
    fail "pin [expr {[llength $out_shape] ? "lower/$input" : "upper/$output"}] is not in the LEF"
    continue
  }
  lassign $out_shape out_x0 out_y0 out_x1 out_y1 out_layers
  lassign $in_shape in_x0 in_y0 in_x1 in_y1 in_layers
  if {$out_x0 > $in_x1 || $in_x0 > $out_x1 || $out_y0 > $in_y1 || $in_y0 > $out_y1 || $out_layers ne $in_layers} {
    lappend apart "upper/$output and lower/$input"
  } else {
    incr met
    lappend pin_layers {*}$out_layers
  }
}
if {[llength $apart]} {
  fail "[llength $apart] of [expr {[llength $pairs] / 3}] joined pin pairs do not meet at the abutment, such as [lindex $apart 0]"
}
if {!$shift && !$met} {
  fail "no joined pin pair meets at the abutment"
}

# top clocks with no wire to both tiles' pins, propagated so that the insertion comes from the views
dict for {pin clock_period} $periods {
  create_clock -name $pin -period $clock_period [get_ports $pin]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $link_clock]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks $link_clock]

# worst path into each lower tile input, which must start at the upper tile
proc tile_paths {group delay} {
  global pairs
  set inputs {}
  foreach {pair_group output input} $pairs {
    if {$pair_group eq $group} {
      lappend inputs "lower/$input"
    }
  }
  set found {}
  foreach path [find_timing_paths -to [get_pins $inputs] -path_delay $delay -group_path_count [expr {2 * [llength $inputs]}] \
    -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match upper/* $start]} {
      dict set found $end [get_property $path slack]
    }
  }
  set missing {}
  foreach input $inputs {
    if {![dict exists $found $input]} {
      lappend missing $input
    }
  }
  return [list $found $missing [llength $inputs]]
}

set lines {}
lappend lines "tile to tile, mode $mode, corner $corner, two materon_pcs abutted north to south"
lappend lines "views: [file tail $lef], [file tail $liberty]"
lappend lines "$link_clock [format %.3f $period] ps, uncertainty $setup_uncertainty setup and $hold_uncertainty hold, propagated, no wire from the port to both $link_clock pins"
lappend lines "the data nets between the tiles have no wire, only the lower tile's pin load"
if {$shift} {
  lappend lines "scan chains: each scan_out of the upper tile joined to the scan_in of the same chain of the lower tile by a top net"
} else {
  lappend lines [format "abutment: %d of %d joined pin pairs meet at y = %.3f um, on %s" $met [expr {[llength $pairs] / 3}] \
    [expr {$height / double([$block getDbUnitsPerMicron])}] [join [lsort -unique $pin_layers] " and "]]
}
lappend lines ""
lappend lines [format "%-6s %6s %12s %-22s %12s %-22s %14s" group paths "setup slack" "worst setup at" "hold slack" "worst hold at" "budget left"]
foreach group $groups {
  set worst {}
  foreach delay {max min} {
    lassign [tile_paths $group $delay] found missing count
    if {[llength $missing]} {
      fail "[llength $missing] of $count $group inputs of the lower tile have no [expr {$delay eq "max" ? "setup" : "hold"}] path from the upper tile, such as [lindex $missing 0]"
    }
    if {![dict size $found]} {
      lappend worst - -
      continue
    }
    set ranked [lsort -real -stride 2 -index 1 $found]
    lassign [lrange $ranked 0 1] pin slack
    if {$slack < 0} {
      fail "$group [expr {$delay eq "max" ? "setup" : "hold"}] slack [format %.1f $slack] ps at $pin"
    }
    lappend worst [format %.1f $slack] [string range $pin 6 end]
  }
  if {[dict exists $budgets $group]} {
    lassign [dict get $budgets $group] output_budget input_budget
    lappend lines [format "%-6s %6d %12s %-22s %12s %-22s %11.1f ps" $group $count {*}$worst \
      [expr {$output_budget + $input_budget - $period}]]
  } else {
    lappend lines [format "%-6s %6d %12s %-22s %12s %-22s %14s" $group $count {*}$worst none]
  }
}
lappend lines ""
lappend lines "setup slack is what a wire between the tiles, or $link_clock reaching the lower tile earlier, may take"
lappend lines "hold slack is what $link_clock reaching the lower tile later may take"
lappend lines "budget left is output budget plus input budget less the period"

# period and pulse width of every clock pin of both tiles at the periods of the constraints
with_output_to_variable checks {report_check_types -min_period -min_pulse_width -verbose -max_count 1000 -digits 3}
set found {}
set pin {}
set number {(-?[0-9]+\.?[0-9]*)}
foreach line [split $checks "\n"] {
  set line [string trim $line]
  if {[regexp {^Pin: (\S+)$} $line -> pin]} {
    set record {}
  } elseif {$line eq "" || [regexp {^-+$} $line] || [regexp {^Check: \S+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]} {
  } elseif {$pin eq ""} {
    fail "unparsed line outside any check in the clock pin check report: $line"
    break
  } elseif {[regexp "^$number\\s+$number\\s+(.+)\$" $line -> delay time description]
            && ([regexp {^clock \S+ \((rise|fall) edge\)$} $description] || $description eq $pin
                || $description in {"clock network delay (propagated)" "clock reconvergence pessimism"})} {
  } elseif {[regexp "^$number\\s+(open|close) edge arrival time\$" $line]} {
  } elseif {[regexp "^$number\\s+required pulse width \\((high|low)\\)\$" $line -> required phase]} {
    dict set record required $required
  } elseif {[regexp "^$number\\s+actual pulse width\$" $line -> actual]} {
    dict set record actual $actual
  } elseif {[regexp "^$number\\s+period\$" $line -> clock_period]} {
    dict set record period $clock_period
  } elseif {[regexp "^$number\\s+min period\$" $line -> minimum]} {
    dict set record minimum [expr {abs($minimum)}]
  } elseif {[regexp "^$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack state]} {
    if {[dict exists $record required] && [dict exists $record actual] && ![dict exists $record period]} {
      dict set found $pin $phase [list [dict get $record required] [dict get $record actual] $slack $state]
    } elseif {[dict exists $record period] && [dict exists $record minimum] && ![dict exists $record required]} {
      dict set found $pin period [list [dict get $record minimum] [dict get $record period] $slack $state]
    } else {
      fail "the check at $pin in the clock pin check report lacks a part"
    }
    set pin {}
  } else {
    fail "unparsed line in the clock pin check report: $line"
    break
  }
}
if {![dict size $found]} {
  fail "the clock pin check report is empty"
}

lappend lines ""
lappend lines "clock pins at the periods of the hand-off constraints, worst of both tiles, bound against the clock in ps"
lappend lines [format "%-9s %11s %11s %8s %11s %8s %11s %8s" pin period "min period" slack "high pulse" slack "low pulse" slack]
foreach clock_pin $clock_pins {
  set row [list $clock_pin [format %.3f [dict get $periods $clock_pin]]]
  foreach check {period high low} label {"minimum period" "high pulse width" "low pulse width"} {
    set worst {}
    foreach tile {upper lower} {
      if {![dict exists $found $tile/$clock_pin $check]} {
        fail "no $label check at $tile/$clock_pin"
        continue
      }
      lassign [dict get $found $tile/$clock_pin $check] bound clock slack state
      if {$slack < 0 || $state ne "MET"} {
        fail "the $label of $tile/$clock_pin, $bound ps, fails at the clock's $clock ps by [format %.3f [expr {-$slack}]] ps"
      }
      if {![llength $worst] || $slack < [lindex $worst 1]} {
        set worst [list [format %.3f $bound] [format %.3f $slack]]
      }
    }
    lappend row {*}[expr {[llength $worst] ? $worst : {- -}}]
  }
  lappend lines [format "%-9s %11s %11s %8s %11s %8s %11s %8s" {*}$row]
}

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
} else {
  lappend lines "pass: the views load, every tile-to-tile path is timed and every clock pin meets its bounds, mode $mode, corner $corner"
}
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
