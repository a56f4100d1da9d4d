set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set lef $::env(TILE_LEF)
set liberty $::env(TILE_LIBERTY)
set report $::env(REPORT)
set directory [file dirname $report]
file mkdir $directory
set_thread_count 4

# clk_fab and the interface budgets in ps, as the tile's constraints set them
set period 833.333
set setup_uncertainty 25.0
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

# bit pairs that the abutment joins, upper tile's output to lower tile's input
set pairs {}
for {set bit 0} {$bit < 576} {incr bit} {
  lappend pairs pbus "pbus_out\[$bit\]" "pbus_in\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pairs ring "ring_out_data\[$bit\]" "ring_in_data\[$bit\]"
}
lappend pairs ring ring_out_sop ring_in_sop ring ring_out_valid ring_in_valid

# a column of two tiles, clk_fab on one top-level net
set netlist $directory/column_$mode.$corner.v
set channel [open $netlist w]
puts $channel "module column (clk_fab);"
puts $channel "  input clk_fab;"
puts $channel "  wire \[575:0\] pbus;"
puts $channel "  wire \[15:0\] ring_data;"
puts $channel "  wire ring_sop;"
puts $channel "  wire ring_valid;"
puts $channel "  materon_pcs upper (.clk_fab(clk_fab), .pbus_out(pbus), .ring_out_data(ring_data), .ring_out_sop(ring_sop), .ring_out_valid(ring_valid));"
puts $channel "  materon_pcs lower (.clk_fab(clk_fab), .pbus_in(pbus), .ring_in_data(ring_data), .ring_in_sop(ring_sop), .ring_in_valid(ring_valid));"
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

# every joined pair must meet on one layer at the shared edge
set apart {}
set met 0
set pin_layers {}
foreach {group output input} $pairs {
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

# top clock with no wire to both tiles' clk_fab pins, propagated so that the insertion comes from the views
create_clock -name clk_fab -period $period [get_ports clk_fab]
set_propagated_clock [get_clocks clk_fab]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_fab]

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
lappend lines "clk_fab [format %.3f $period] ps, uncertainty $setup_uncertainty setup and $hold_uncertainty hold, propagated, no wire from the port to both clk_fab pins"
lappend lines "the data nets between the tiles have no wire, only the lower tile's pin load"
lappend lines [format "abutment: %d of %d joined pin pairs meet at y = %.3f um, on %s" $met [expr {[llength $pairs] / 3}] \
  [expr {$height / double([$block getDbUnitsPerMicron])}] [join [lsort -unique $pin_layers] " and "]]
lappend lines ""
lappend lines [format "%-6s %6s %12s %-22s %12s %-22s %14s" group paths "setup slack" "worst setup at" "hold slack" "worst hold at" "budget left"]
foreach group {pbus ring} {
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
  lassign [dict get $budgets $group] output_budget input_budget
  lappend lines [format "%-6s %6d %12s %-22s %12s %-22s %11.1f ps" $group $count {*}$worst \
    [expr {$output_budget + $input_budget - $period}]]
}
lappend lines ""
lappend lines "setup slack is what a wire between the tiles, or clk_fab reaching the lower tile earlier, may take"
lappend lines "hold slack is what clk_fab reaching the lower tile later may take"
lappend lines "budget left is output budget plus input budget less the period"

# the views carry a minimum period on clk_fab, which a top-level check of pulse and period reads
with_output_to_variable checks {report_check_types -min_period -verbose}
if {[regexp {(-?[0-9.]+)\s+min period} $checks -> minimum]} {
  lappend lines [format "note: the view gives clk_fab a minimum period of %.1f ps against the period of %.1f ps" [expr {abs($minimum)}] $period]
}

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL: $failure"
  }
} else {
  lappend lines "pass: the views load and every tile-to-tile path is timed, mode $mode, corner $corner"
}
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
