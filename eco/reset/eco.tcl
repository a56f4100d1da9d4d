set start_db $::env(START_DB)
set corners {SS FF}
source [file dirname [info script]]/../../flow/setup.tcl

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $results_dir/eco_report.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc fail {text} {
  puts "error: $text"
  exit 1
}

# placements before the change, to show that no cell moved
set placed_before {}
set by_name {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find {name} {
  if {![dict exists $::by_name $name]} {
    fail "the start database has no $name"
  }
  return [dict get $::by_name $name]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc undriven_pins {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[driver_of $net] ne "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
  }
  return $count
}
set undriven_before [undriven_pins]

proc storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]}]
}

proc passes {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# registers and macros that a gate's outputs reach through logic
proc reached_storage {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[storage $next]} {
          dict set found [plain_name $next] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

# the gates of a register's next state, back to registers and ports
proc next_state_cone {flop} {
  set cone {}
  set queue [list [[$flop findITerm D] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[storage $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $cone
}

# the inputs that a net reaches through buffers and inverters, each with its count of inversions, and the nets
# of the tree with theirs
proc tree_of {net {parity 0}} {
  set sinks {}
  set nets [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set output [[$inst findITerm Y] getNet]
      lassign [tree_of $output [expr {$parity ^ [inverts $inst]}]] below below_nets
      lappend sinks {*}$below
      lappend nets {*}$below_nets
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return [list $sinks $nets]
}

# the net of a tree, of one parity, whose driver lies nearest a cell
proc nearest_net {nets parity inst} {
  set best ""
  set best_distance 0
  foreach entry $nets {
    lassign $entry net net_parity
    if {$net_parity != $parity} {
      continue
    }
    set driver [driver_of $net]
    set here [location [$driver getInst]]
    set gap [distance $here [location $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

global_route -start_incremental
set changed {}
set lost_load {}
set reconnected {}
set added {}
set removed {}
set renamed {}
set renamed_readers {}
set placing {}

proc reconnect {iterm net reason {detail ""}} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changed [$old getName]
    lappend ::lost_load [$old getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::changed [$net getName]
  set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
  lappend ::reconnected [list [plain_name $inst] $reason]
  set from [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
  puts $::report "reconnected $pin from $from to [$net getName]: $reason$detail"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# a new cell, placed once every edit is made, in the fill nearest the cell named by near
proc add_cell {master_name name near reason} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    fail "cell $name exists already"
  }
  lappend ::added [list $inst $master_name $reason]
  set place [expr {[string match *dbInst* $near] ? [location $near] : $near}]
  lappend ::placing [list $inst $place]
  return $inst
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  lappend ::changed [$net getName]
}

# the lane receive units get a reset of their own, from rst_rxN_n and rst_fab_n, so that a core reset keeps
# their lock; the old one, with rst_core_n, stays on the write sides of the lane FIFOs
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while {[load_count $net] == 1} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {$load eq "" || ![regexp {^BUF} [[$load getMaster] getName]]} {
      break
    }
    set net [[$load findITerm Y] getNet]
  }
  return $net
}

set fab_reset_n [port_net rst_fab_n]
set fifo_trees {}
foreach lane {0 1} {
  set old_first [find "u_clocks/u_rx${lane}_reset.stage1_n\$_DFF_PN0_"]
  set old_second [find "u_clocks/u_rx${lane}_reset.stage2_n\$_DFF_PN0_"]
  set old_root [[$old_second findITerm QN] getNet]

  set enable [new_net "u_clocks/eco_lane_unit_reset_n$lane"]
  set gate [add_cell AND2x2_ASAP7_75t_R "u_clocks/eco_lane_unit_reset$lane" $old_first "lane unit reset, rst_rx${lane}_n and rst_fab_n"]
  wire $gate A [port_net rst_rx${lane}_n]
  wire $gate B $fab_reset_n
  wire $gate Y $enable

  set first [add_cell [[$old_first getMaster] getName] "u_clocks/u_rx${lane}_lane_reset.stage1_n\$_DFF_PN0_" $old_first \
    "lane unit reset synchronizer"]
  set second [add_cell [[$old_second getMaster] getName] "u_clocks/u_rx${lane}_lane_reset.stage2_n\$_DFF_PN0_" $old_second \
    "lane unit reset synchronizer"]
  set first_out [new_net "u_clocks/eco_lane_reset_stage1_n$lane"]
  set second_in [new_net "u_clocks/eco_lane_reset_stage2_d$lane"]
  set lane_root [new_net "u_clocks/eco_lane_rst$lane"]
  foreach flop [list $first $second] old [list $old_first $old_second] {
    wire $flop CLK [[$old findITerm CLK] getNet]
    wire $flop SETN [[$old findITerm SETN] getNet]
    wire $flop RESETN $enable
  }
  wire $first D [[$old_first findITerm D] getNet]
  wire $first QN $first_out
  set between [add_cell INVx1_ASAP7_75t_R "u_clocks/eco_lane_reset_stage$lane" $old_second "lane unit reset synchronizer"]
  wire $between A $first_out
  wire $between Y $second_in
  wire $second D $second_in
  wire $second QN $lane_root

  # sinks of the old tree whose registers all lie in the lane unit move to the new reset, in their own polarity
  lassign [tree_of $old_root] sinks tree_nets
  set moving {0 {} 1 {}}
  set kept 0
  foreach sink $sinks {
    lassign $sink iterm parity
    set inst [$iterm getInst]
    set reached [expr {[storage $inst] ? [list [plain_name $inst]] : [reached_storage $inst]}]
    set in_lane 0
    set outside 0
    foreach name $reached {
      if {[string match "u_lane$lane.*" $name]} {
        incr in_lane
      } else {
        incr outside
      }
    }
    if {$in_lane > 0 && $outside > 0} {
      fail "[plain_name $inst] reads rx_rst\[$lane\] for the lane unit and for other registers"
    }
    if {$in_lane > 0} {
      dict lappend moving $parity $iterm
    } else {
      incr kept
    }
  }
  note "lane $lane: [llength [dict get $moving 0]] true and [llength [dict get $moving 1]] inverted reset inputs of\
    u_lane$lane move to the new reset, $kept stay on the FIFO write sides"
  foreach parity {0 1} master {BUFx4_ASAP7_75t_R INVx4_ASAP7_75t_R} {
    set loads [dict get $moving $parity]
    if {[llength $loads] == 0} {
      continue
    }
    set net [new_net "u_clocks/eco_lane_rst${lane}_$parity"]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [location [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set centre [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set driver [add_cell $master "u_clocks/eco_lane_rst_driver${lane}_$parity" $centre "lane unit reset tree"]
    wire $driver A $lane_root
    wire $driver Y $net
    foreach iterm $loads {
      reconnect $iterm $net "reset of the lane unit, from rst_rx${lane}_n and rst_fab_n"
    }
  }
  dict set fifo_trees $lane $tree_nets
}

# a marker word that the lane writes while its FIFO's write side is in reset is not reported: every reader of
# marker_low outside its own next state sees marker_low and not rx_rst
foreach lane {0 1} {
  foreach unit {0 1} {
    set flop [find "u_lane$lane.g_lane\[$unit\].u_lock.marker_low\$_DFFE_PP_"]
    set inverted [[$flop findITerm QN] getNet]
    set cone [next_state_cone $flop]
    set readers {}
    foreach iterm [$inverted getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      lappend readers $iterm
    }
    if {[llength $readers] == 0} {
      fail "[plain_name $flop] has no reader outside its next state"
    }
    set fifo_reset [nearest_net [dict get $fifo_trees $lane] 0 $flop]
    set gated [new_net "eco_marker_low_gated_${lane}_$unit"]
    set gate [add_cell OR2x2_ASAP7_75t_R "eco_marker_report_${lane}_$unit" $flop "marker report held while the FIFO's write side is in reset"]
    wire $gate A $inverted
    wire $gate B $fifo_reset
    wire $gate Y $gated
    foreach iterm $readers {
      reconnect $iterm $gated "report of a marker word, held while rx_rst\[$lane\] is asserted" ", [plain_name $flop]"
    }
  }
}

# the report toggles pass the core reset: the gate that cleared each of their synchronizer flops and each
# toggle_seen joins its reset input to its data input, a NOR2 of the stage before with itself
proc unreset {flop_name source_name} {
  set flop [find $flop_name]
  set source [find $source_name]
  set driver [driver_of [[$flop findITerm D] getNet]]
  set gate [$driver getInst]
  if {![regexp {^NOR2x} [[$gate getMaster] getName]]} {
    fail "[plain_name $flop] is loaded by [[$gate getMaster] getName], not by a NOR2"
  }
  set data [[$source findITerm QN] getNet]
  set data_pin ""
  set reset_pin ""
  foreach pin {A B} {
    if {[[$gate findITerm $pin] getNet] eq $data} {
      set data_pin $pin
    } else {
      set reset_pin $pin
    }
  }
  if {$data_pin eq "" || $reset_pin eq ""} {
    fail "the NOR2 ahead of [plain_name $flop] does not read [plain_name $source]"
  }
  reconnect [$gate findITerm $reset_pin] $data "toggle path left out of the core reset" ", [plain_name $flop]"
}

proc rename_flop {old} {
  set inst [find $old]
  set new [string map {$_SDFF_PP0_ $_DFF_P_} [$inst getName]]
  if {![$inst rename $new]} {
    fail "could not rename $old"
  }
  lappend ::renamed [list $old [plain_name $inst]]
  puts $::report "renamed $old to [plain_name $inst]"
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::renamed_readers [plain_name [$iterm getInst]]
    }
  }
}

foreach serdes {0 1} {
  foreach bit {0 1} {
    set stage "u_deskew.g_sync\[$serdes\].u_sync"
    unreset "$stage.stage1\[$bit\]\$_DFF_P_" "u_lane$serdes.g_lane\[$bit\].u_lock.marker_toggle\$_DFFE_PP_"
    unreset "$stage.sync_out\[$bit\]\$_SDFF_PP0_" "$stage.stage1\[$bit\]\$_DFF_P_"
    set port [expr {2 * $serdes + $bit}]
    unreset "u_deskew.toggle_seen\[$port\]\$_SDFF_PP0_" "$stage.sync_out\[$bit\]\$_SDFF_PP0_"
  }
}

# the synthesized names of the registers that lost their reset
foreach serdes {0 1} {
  foreach bit {0 1} {
    rename_flop "u_deskew.g_sync\[$serdes\].u_sync.sync_out\[$bit\]\$_SDFF_PP0_"
  }
}
foreach port {0 1 2 3} {
  rename_flop "u_deskew.toggle_seen\[$port\]\$_SDFF_PP0_"
}

# mac_subport is cleared with mac_valid: its NOR2 of the tag and the read pipeline becomes a NOR3 with the
# MAC FIFO's read-side reset
set subport [find "u_mac_fifo.mac_subport\$_DFF_P_"]
set next [[$subport findITerm D] getNet]
set old_gate [[driver_of $next] getInst]
if {![regexp {^NOR2x} [[$old_gate getMaster] getName]]} {
  fail "mac_subport is loaded by [[$old_gate getMaster] getName], not by a NOR2"
}
set read_reset_root [[[find "u_clocks/u_fab_core_reset.stage2_n\$_DFF_PN0_"] findITerm QN] getNet]
lassign [tree_of $read_reset_root] _ read_reset_nets
set gate [add_cell NOR3x1_ASAP7_75t_R "eco_mac_subport_gate" $subport "mac_subport cleared with mac_valid"]
wire $gate A [[$old_gate findITerm A] getNet]
wire $gate B [[$old_gate findITerm B] getNet]
wire $gate C [nearest_net $read_reset_nets 0 $subport]
set subport_next [new_net "eco_mac_subport_next"]
wire $gate Y $subport_next
reconnect [$subport findITerm D] $subport_next "next state with the read-side reset"

# cells left without loads go
proc remove_cell {inst reason} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ::changed [$net getName]
    if {[$iterm isInputSignal]} {
      lappend ::lost_load [$net getName]
    }
  }
  lassign [$inst getLocation] x y
  lappend ::removed [list [plain_name $inst] [[$inst getMaster] getName] $x $y $reason]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

proc sweep {} {
  while {[llength $::lost_load] > 0} {
    set name [lindex $::lost_load end]
    set ::lost_load [lrange $::lost_load 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[storage $inst]} {
      continue
    }
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    remove_cell $inst "gate or buffer left without loads"
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
sweep

set undriven_after [undriven_pins]
if {$undriven_after != $undriven_before} {
  fail "$undriven_before undriven input pins before the ECO and $undriven_after after"
}

# each new cell goes into the fill nearest its place: a run of abutting fill cells in one row, wide enough,
# gives way to it, and the rest of the run is filled again below
set fills {}
set fill_at {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fills $inst
    lassign [$inst getLocation] x y
    dict set fill_at "$x $y" $inst
  }
}
set used {}
proc fill_run {start width} {
  set run {}
  set covered 0
  lassign [$start getLocation] x y
  set inst $start
  while {$covered < $width} {
    if {[dict exists $::used $inst]} {
      return {}
    }
    lappend run $inst
    incr covered [[$inst getMaster] getWidth]
    set key "[expr {$x + $covered}] $y"
    if {$covered >= $width} {
      break
    }
    if {![dict exists $::fill_at $key]} {
      return {}
    }
    set inst [dict get $::fill_at $key]
  }
  return $run
}

foreach entry $placing {
  lassign $entry inst near
  set width [[$inst getMaster] getWidth]
  set ranked {}
  foreach fill $fills {
    if {![dict exists $used $fill]} {
      lappend ranked [list [distance [$fill getLocation] $near] $fill]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $ranked] {
    set start [lindex $candidate 1]
    set run [fill_run $start $width]
    if {[llength $run] == 0} {
      continue
    }
    lassign [$start getLocation] x y
    set orient [$start getOrient]
    foreach fill $run {
      dict set used $fill 1
      remove_cell $fill "fill where a cell of the ECO stands"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set placed 1
    break
  }
  if {!$placed} {
    fail "no fill run wide enough for [plain_name $inst]"
  }
}
set lost_load {}

# the chains after the change, from each scan_in port to its scan_out port
proc scan_loads {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $iterm $inversions]
    } elseif {[passes $inst]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + [inverts $inst]}]]
    }
  }
  return $loads
}

set chains [open $results_dir/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set stages 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index branches or stops after $flops flops, at net [$net getName] ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] load inversions
    incr stages $inversions
    if {[string match *dbBTerm* $load]} {
      break
    }
    incr flops
    incr stages
    set net [[[$load getInst] findITerm QN] getNet]
  }
  if {[$load getName] ne "scan_out\[$index\]"} {
    fail "chain $index ends at [$load getName]"
  }
  set parity [expr {$stages % 2}]
  puts $chains "$index $flops $parity"
  note "chain $index: $flops flops, [expr {$parity ? {inverted} : {not inverted}}]"
}
close $chains

# what changed
set kinds {}
foreach cell $added {
  dict incr kinds "added: [lindex $cell 2]"
}
foreach cell $removed {
  dict incr kinds "removed: [lindex $cell 4]"
}
dict for {kind count} $kinds {
  note "$count $kind"
}
note "added [llength $added] cells, removed [llength $removed], reconnected [llength $reconnected] pins, renamed [llength $renamed] registers"
foreach cell $added {
  lassign $cell inst master reason
  set name [plain_name $inst]
  lassign [$inst getLocation] x y
  puts $report "added $name $master at [expr {$x / double($micron)}] [expr {$y / double($micron)}] um: $reason"
}
foreach cell $removed {
  lassign $cell name master x y reason
  puts $report "removed $name $master at [expr {$x / double($micron)}] [expr {$y / double($micron)}] um: $reason"
}

# rerouting of every net that lost or gained a pin
set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "$rerouted nets rerouted"
global_connect
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# the rest of each opened run filled as the flow fills, with each flavour's own fill
set fill_masters {}
foreach flavour $flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set cells_before [llength [$block getInsts]]
filler_placement $fill_masters
global_connect
check_placement -verbose
note "added [expr {[llength [$block getInsts]] - $cells_before}] fill and decap cells beside the new cells"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [$inst getLocation]} {
    puts $report "moved $name"
    incr moved
  }
}
note "moved $moved cells"
if {$moved > 0} {
  fail "the ECO moved $moved cells"
}

# the except list of the sign-off's frozen check, one group a reason
set except [open $results_dir/frozen_except.toml w]
puts $except "# written by eco/reset/eco.tcl (build/reset/pnr/frozen_except.toml); make checks that this copy equals it"
puts $except "\[frozen\]"
puts $except "except = \["
set groups {}
foreach cell $added {
  dict lappend groups "added: [lindex $cell 2]" [plain_name [lindex $cell 0]]
}
foreach cell $removed {
  if {![regexp {^(FILLER|DECAP)} [lindex $cell 1]]} {
    dict lappend groups "removed: [lindex $cell 4]" [lindex $cell 0]
  }
}
foreach pin $reconnected {
  dict lappend groups "reconnected: [lindex $pin 1]" [lindex $pin 0]
}
foreach pair $renamed {
  dict lappend groups "renamed to the synthesized name of a register without reset" {*}$pair
}
foreach name $renamed_readers {
  dict lappend groups "reads a renamed register" $name
}
dict for {reason names} $groups {
  puts $except "  # $reason"
  foreach name [lsort -unique $names] {
    puts $except "  \"$name\","
  }
}
puts $except "\]"
close $except

# timing of the changed layout on its own extraction
extract_routed $results_dir/final.spef
set failing [failing_modes {rate_a rate_b scan_shift} 6.0 eco]
note "modes under their targets after the ECO: [expr {[llength $failing] ? $failing : {none}}]"
close $report

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
