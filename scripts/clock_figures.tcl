# figures of the session's clocks that scripts/clock_bounds.py sets the clock pins of the views from
set figures_report $directory/sessions/clock_figures_${mode}_$corner.rpt
set paths_report $directory/sessions/clock_paths_${mode}_$corner.rpt
set model_file $directory/sessions/materon_pcs_${mode}_$corner.lib
set lines [list "clock figures, mode $mode, corner $corner, layout $layout"]

# least period of each clock, which the timing model takes as its minimum period
with_output_to_variable least {report_clock_min_period}
foreach {-> name value} [regexp -all -inline -line {^(\S+) period_min = (\S+) fmax = } $least] {
  lappend lines "least_period $name $value"
}

# worst path between the registers of each clock, by launch and capture edge
set channel [open $paths_report w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines [format "period %s %s %.4f" $name [get_full_name [get_property $clock sources]] [get_property $clock period]]
  foreach launch {rise fall} {
    set starts [all_registers -${launch}_clock $name -clock_pins]
    foreach capture {rise fall} {
      set ends [all_registers -${capture}_clock $name -data_pins]
      set worst {}
      if {[llength $starts] && [llength $ends]} {
        # registers of every clock come back, since the search ignores case analysis
        foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 10] {
          if {[get_name [get_property $path startpoint_clock]] ne $name || [get_name [get_property $path endpoint_clock]] ne $name} {
            continue
          }
          if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
          }
        }
      }
      if {![llength $worst]} {
        lappend lines "path $name $launch $capture none"
        continue
      }

      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      with_output_to_variable text {report_checks -from $start -to $end -path_delay max -format full_clock -digits 4}
      puts $channel "path of $name from its $launch edge to its $capture edge"
      puts $channel $text
      set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
      if {[llength $edges] != 8 || ![regexp -line {^\s*(\S+)\s+slack \((MET|VIOLATED)\)$} $text -> slack]} {
        puts "error: the report of the $launch to $capture path of $name cannot be read"
        exit 1
      }
      if {abs($slack - [get_property $worst slack]) > 0.001} {
        puts "error: the $launch to $capture path of $name reads $slack ps of slack, the search gave [get_property $worst slack]"
        exit 1
      }
      lappend lines [format "path %s %s %s %.4f %s %s %s %s" $name $launch $capture $slack [lindex $edges 1] [lindex $edges 5] \
        [get_full_name $start] [get_full_name $end]]
    }
  }
}
close $channel

# pulse width checks of the registers, as the phase each needs at the clock port
with_output_to_variable checks {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 4}
set records 0
set needs {}
foreach line [split $checks "\n"] {
  if {[regexp {^Pin: (\S+)$} $line -> pin]} {
    incr records
    set edges {}
    set reconvergence 0
    set required {}
  } elseif {[regexp {^\s*\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time clock]} {
    lappend edges $time $clock
  } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism$} $line -> reconvergence]} {
  } elseif {[regexp {^\s*(\S+)\s+required pulse width \((high|low)\)$} $line -> required phase]} {
  } elseif {[regexp {^\s*(\S+)\s+actual pulse width$} $line -> actual]} {
    lassign $edges open clock close
    if {[llength $edges] != 4 || $required eq ""} {
      puts "error: the pulse width check at $pin cannot be read"
      exit 1
    }

    # the timing model counts no reconvergence credit, so neither does the need
    set need [expr {$close - $open + $required - $actual + $reconvergence}]
    if {![dict exists $needs $clock $phase] || $need > [lindex [dict get $needs $clock $phase] 0]} {
      dict set needs $clock $phase [list $need $pin $required $actual $reconvergence [expr {$close - $open}]]
    }
  }
}
if {!$records || [llength [regexp -all -inline -line {actual pulse width$} $checks]] != $records} {
  puts "error: $records pulse width checks, and not every one can be read"
  exit 1
}
lappend lines "pulse_checks $records"
dict for {clock phases} $needs {
  dict for {phase figures} $phases {
    lappend lines [format "pulse %s %s %.4f %s %s %s %s %.4f" $clock $phase {*}$figures]
  }
}

# the least slack of the cells' own minimum periods, such as those of the register files
with_output_to_variable checks {report_check_types -min_period -verbose -digits 4}
if {[regexp {Pin: (\S+)\s+(\S+)\s+period\s+(\S+)\s+min period\s+-+\s+(\S+)\s+slack} $checks -> pin period minimum slack]} {
  lappend lines [format "period_check %s %s %s %s" $pin $period [expr {abs($minimum)}] $slack]
} elseif {[string match "*Pin:*" $checks]} {
  puts "error: the minimum period checks cannot be read"
  exit 1
} else {
  lappend lines "period_check none"
}

# the model takes each least period at the largest input transition of its tables as well
set channel [open $model_file]
set model [read $channel]
close $channel
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  # braces stand as \x7b and \x7d, which the Tcl parser does not count
  set pattern [string map [list PORT $port] {\n    pin\("PORT"\) \x7b[^\x7b\x7d]*\n      max_transition : (\S+);}]
  if {![regexp $pattern $model -> transition]} {
    puts "error: the model gives the clock pin $port no max_transition"
    exit 1
  }
  set_input_transition $transition [get_ports $port]
  dict set transitions [get_name $clock] $transition
}
with_output_to_variable least {report_clock_min_period}
foreach {-> name value} [regexp -all -inline -line {^(\S+) period_min = (\S+) fmax = } $least] {
  lappend lines "least_period_slow $name $value [dict get $transitions $name]"
}

set channel [open $figures_report w]
puts $channel [join $lines "\n"]
close $channel
