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

# placements before the change, to show that no cell moved
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
}

# the queue's registers and gates, by name
set tail_flops {}
set head_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_syndrome\.tail\\?\[(\d+)\\?\]\$} $name -> bit]} {
    dict set tail_flops $bit $inst
  } elseif {[regexp {^u_syndrome\.head\\?\[(\d+)\\?\]\$} $name -> bit]} {
    dict set head_flops $bit $inst
  } elseif {[regexp {^u_syndrome\.tail_valid\$} $name]} {
    set tail_valid $inst
  }
}
set tail_gate [$block findInst u_syndrome.u_tail_clock_gate/u_icg]
set head_gate [$block findInst u_syndrome.u_head_clock_gate/u_icg]
if {[dict size $tail_flops] != 307 || [dict size $head_flops] != 307 || ![info exists tail_valid] ||
    $tail_gate eq "NULL" || $head_gate eq "NULL"} {
  puts "error: the start database does not hold the two-entry queue: [dict size $tail_flops] tail and\
    [dict size $head_flops] head flops, tail_valid [info exists tail_valid], gates $tail_gate $head_gate"
  exit 1
}

# undriven input pins before the change, which must not grow
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# every net that loses or gains a pin is rerouted
global_route -start_incremental
set changed {}
set lost_load {}
set reconnected {}

proc reconnect {iterm net reason {detail ""}} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::changed [$old getName] [$net getName]
  lappend ::lost_load [$old getName]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend ::reconnected [list [[$iterm getInst] getName] $reason]
  puts $::report "reconnected $pin from [$old getName] to [$net getName]: $reason$detail"
}

# the head loads each new entry: D takes the net that fed the tail flop of the same bit, which is the new entry
# in the polarity the head stores; the head's mux input is the complement on most bits
dict for {bit tail} $tail_flops {
  set entry [[$tail findITerm D] getNet]
  reconnect [[dict get $head_flops $bit] findITerm D] $entry "head loads the new entry directly"
}

# the head's gate opens on codeword_end alone, the net that enabled the tail's gate
set codeword_end [[$tail_gate findITerm ENA] getNet]
reconnect [$head_gate findITerm ENA] $codeword_end "head gate enabled by codeword_end"

# scan chains closed around the flops to remove
set removing {}
foreach flop [concat [dict values $tail_flops] [list $tail_valid]] {
  dict set removing [$flop getName] 1
}

proc passes_scan {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# the scan inputs and scan_out ports that a net reaches through buffers and inverters, each with the count of
# inverters on the way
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
    } elseif {[passes_scan [$inst getMaster]]} {
      set step [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
    }
  }
  return $loads
}

proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  set source $net
  while {[set driver [driver_of $source]] ne "" && [passes_scan [[$driver getInst] getMaster]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne "" && [dict exists $::removing [[$driver getInst] getName]]} {
    return [scan_source [$driver getInst]]
  }
  return $net
}

dict for {name _} $removing {
  set flop [$block findInst $name]
  foreach load [scan_loads [[$flop findITerm QN] getNet]] {
    set load [lindex $load 0]
    if {[string match *dbBTerm* $load]} {
      puts "error: chain [$load getName] ends at $name, which the ECO removes"
      exit 1
    }
    if {[dict exists $removing [[$load getInst] getName]]} {
      continue
    }
    reconnect $load [scan_source $flop] "scan chain closed around a removed flop" ", $name"
  }
}

# removal, and the sweep of every cell left without loads
set removed {}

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
  lappend ::removed [list [$inst getName] [[$inst getMaster] getName] $x $y $reason]
  # the flow marks hold buffers dont_touch so that later repairs keep them; a dead one is released first
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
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

proc never_swept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# a cell goes once no output has a load; its reason follows the net it last fed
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
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[never_swept $inst]} {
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
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
      set reason "clock buffer of the tail gate's subtree"
    } elseif {[string match hold* [$inst getName]]} {
      set reason "hold buffer on a scan link or input of a removed flop"
    } else {
      set reason "gate or buffer left without loads: head mux, tail select, tail_valid next state"
    }
    remove_cell $inst $reason
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

dict for {bit tail} $tail_flops {
  remove_cell $tail "tail flop"
}
remove_cell $tail_gate "tail clock gate"
sweep

# tail_valid reads 0 from now on: its register goes, and each gate that still reads it sees a constant at the
# non-controlling value of its term, so the pin joins another input of the same term
set tail_valid_net [[$tail_valid findITerm QN] getNet]
set tail_valid_name [$tail_valid getName]
remove_cell $tail_valid "tail_valid"
sweep

proc constant_readers {net value} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF|^HB} $master]} {
      lappend readers {*}[constant_readers [[$inst findITerm Y] getNet] $value]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend readers {*}[constant_readers [[$inst findITerm Y] getNet] [expr {1 - $value}]]
    } else {
      lappend readers [list $iterm $value]
    }
  }
  return $readers
}

foreach reader [constant_readers $tail_valid_net 1] {
  lassign $reader iterm value
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(AO|AOI|AND|NAND)\d} $master]} {
    set passing 1
  } elseif {[regexp {^(OA|OAI|OR|NOR)\d} $master]} {
    set passing 0
  } else {
    puts "error: [$inst getName] ($master) reads tail_valid, and the ECO has no rule for it"
    exit 1
  }
  # the inputs of one term share a letter (A1 A2 A3 of an AO32); plain gates have one term
  set term [expr {[regexp {^(AO|AOI|OA|OAI)\d} $master] ? [string index $pin 0] : ""}]
  set partner ""
  foreach other [$inst getITerms] {
    set other_pin [[$other getMTerm] getName]
    if {[$other isInputSignal] && $other_pin ne $pin && [string match $term* $other_pin] && [$other getNet] ne "NULL"} {
      set partner $other
      break
    }
  }
  if {$value != $passing || $partner eq ""} {
    puts "error: [$inst getName]/$pin ($master) sees $value from tail_valid, which no other input of its term can stand for"
    exit 1
  }
  reconnect $iterm [$partner getNet] "read tail_valid, joined to another input of its term" \
    ", [$partner getName] for $tail_valid_name at $value"
}
sweep

set undriven_after [undriven_pins]
if {$undriven_after != $undriven_before} {
  puts "error: $undriven_before undriven input pins before the ECO and $undriven_after after"
  exit 1
}

# the chains after the change, from each scan_in port to its scan_out port; SDFH has only an inverting output,
# so every flop counts as an inverting stage
set chains [open $results_dir/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set stages 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "error: chain $index branches or stops after $flops flops, at net [$net getName] ([llength $loads] scan loads)"
      exit 1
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
    puts "error: chain $index ends at [$load getName]"
    exit 1
  }
  set parity [expr {$stages % 2}]
  puts $chains "$index $flops $parity"
  note "chain $index: $flops flops, [expr {$parity ? {inverted} : {not inverted}}]"
}
close $chains

# cells removed and pins reconnected
set kinds {}
foreach cell $removed {
  dict incr kinds [lindex $cell 4]
}
dict for {kind count} $kinds {
  note "removed $count: $kind"
}
note "removed [llength $removed] cells in all, reconnected [llength $reconnected] pins"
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
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# the freed sites filled as the flow fills them, with each flavour's own fill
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
note "added [expr {[llength [$block getInsts]] - $cells_before}] fill and decap cells in the freed sites, no other cell"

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
  puts "error: the ECO moved $moved cells"
  exit 1
}

# the except list of the sign-off's frozen check, one group a reason
set except [open $results_dir/frozen_except.toml w]
puts $except "# written by eco/queue/eco.tcl (build/queue/pnr/frozen_except.toml); make checks that this copy equals it"
puts $except "\[frozen\]"
puts $except "except = \["
set groups {}
foreach cell $removed {
  dict lappend groups "removed: [lindex $cell 4]" [lindex $cell 0]
}
foreach pin $reconnected {
  dict lappend groups "reconnected: [lindex $pin 1]" [lindex $pin 0]
}
dict for {reason names} $groups {
  puts $except "  # $reason"
  foreach name [lsort -unique $names] {
    puts $except "  \"[string map {\\ {}} $name]\","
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
