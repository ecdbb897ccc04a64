# Hand-off SDC of one mode, with the port delays of this layout written as plain numbers

set step $::env(HANDOFF_STEP)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set written $::env(HANDOFF_WRITTEN_SDC)
set tolerance 1.0

# Layout and parasitics
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
  set parasitics $::env(HANDOFF_SPEF)
} else {
  # The technology LEF gives the cuts no resistance, so they take the platform's (in kilohms).
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut resistance]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted from the routing"
}

proc fail {message} {
  puts "FAULT $message"
  exit 1
}

proc lines_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  split [string trimright $text \n] \n
}

# Worst slack of the paths from or to some ports, or "none" where no path is timed
proc port_slack {direction ports delay_type} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $side $ports -path_delay $delay_type -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slack {delay_type} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay_type -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {value} {
  expr {$value eq "none" ? "none" : [format %.3f $value]}
}

# A port delay of the constraints: command, clock or clock variable, options, value and target ports
set delay_pattern {^(\s*)(set_input_delay|set_output_delay) (-clock (\S+)|\{\*\}\$(\w+)) ((?:-(?:max|min|add_delay) )*)(-?[0-9.]+) (.+)$}

# The target ports of a delay command, evaluated where the constraints left their variables
proc target_ports {target} {
  uplevel #0 [list subst $target]
}

# Worst setup and hold slack of the whole mode, then that through the ports of each delay command,
# keyed by the command's place among them and its side
proc slacks {lines} {
  set found [list all,max [figure [worst_slack max]] all,min [figure [worst_slack min]]]
  set index 0
  foreach line $lines {
    if {[regexp $::delay_pattern $line -> indent command - - variable options value target]} {
      incr index
      set side [expr {[string match *-max* $options] ? "max" : "min"}]
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      dict set found $index,$side [figure [port_slack $direction [target_ports $target] $side]]
    }
  }
  return $found
}

proc write_sdc {source_sdc written parasitics} {
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set source_lines [lines_of $source_sdc]

  # Clocks that the constraints take their port delays from
  # A variable set twice could name other ports where a delay uses it than at the end of the file.
  set outside {}
  set assigned {}
  foreach line $source_lines {
    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
      dict set outside $variable $clock
    }
    if {[regexp {^\s*set (\w+) } $line -> variable]} {
      dict incr assigned $variable
    }
  }
  dict for {variable count} $assigned {
    if {$count > 1} {
      fail "$source_sdc sets $variable $count times"
    }
  }

  # Clock arrival at each reference register, late and early
  # OpenSTA counts an input's -max delay and an output's -max required time from the late arrival at
  # the reference pin, -min from the early one, and gives the port paths no reconvergence credit. The
  # helper keeps the register that it chose for each clock, which spares measuring the tree again.
  set arrivals {}
  dict for {variable clock} $outside {
    set chosen [array get ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] == 2} {
      set pin [lindex $chosen 1]
    } else {
      set words [at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        fail "$clock has no reference register in this layout: is the clock tree built?"
      }
      set pin [lindex $words $at+1]
    }
    dict set arrivals $clock pin [get_full_name $pin]
    dict set arrivals $clock max [get_property $pin arrival_max_rise]
    dict set arrivals $clock min [get_property $pin arrival_min_rise]

    # A plain delay on a generated clock counts from that clock's own insertion, the arrival at the
    # pin that it is defined on (cfg_clk at its mux), so that part is not added again.
    set clock_object [get_clocks $clock]
    dict set arrivals $clock insertion {max 0.0 min 0.0}
    if {[get_property $clock_object is_generated]} {
      set source [lindex [get_property $clock_object sources] 0]
      dict set arrivals $clock insertion [list max [get_property $source arrival_max_rise] \
                                               min [get_property $source arrival_min_rise]]
    }
  }

  # The same file, with each delay counted from the clock edge at the port
  set body {}
  set converted 0
  set propagated 0
  foreach line $source_lines {
    if {[regexp {^\s*#} $line]} {
      lappend body $line
      continue
    }
    if {[regexp {^\s*source } $line]} {
      if {![string match */signoff/sdc.tcl* $line]} {
        fail "$source_sdc sources another file, which this script does not follow: $line"
      }
      continue
    }
    if {[regexp {^\s*set (\w+) \[at_mean_arrival} $line -> variable]} {
      if {!$propagated} {
        set at [llength $body]
        while {$at > 0 && [regexp {^\s*#} [lindex $body $at-1]]} {
          incr at -1
        }
        set body [linsert $body $at "# Clocks through the block's own trees" "set_propagated_clock \[all_clocks\]" ""]
        set propagated 1
      }
      continue
    }
    set uses [lmap variable [dict keys $outside] { expr {[regexp "\\\$$variable\\M" $line] ? $variable : [continue]} }]
    if {![llength $uses] && ![regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      lappend body $line
      continue
    }
    if {![regexp $::delay_pattern $line -> indent command - - variable options value target] ||
        ![dict exists $outside $variable] || [llength $uses] > 1} {
      fail "$source_sdc: no plain equivalent of: $line"
    }
    set clock [dict get $outside $variable]
    set add [expr {[string match *-add_delay* $options] ? " -add_delay" : ""}]
    set sides [lmap side {max min} { expr {[string match *-$side* $options] ? $side : [continue]} }]
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      # An input counts from the reference arrival; an output's required time counts from it.
      set offset [expr {[dict get $arrivals $clock $side] - [dict get $arrivals $clock insertion $side]}]
      set plain [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
      set plain [format %.3f $plain]
      lappend body "$indent$command -clock $clock -$side $plain$add $target"
      incr converted
    }
  }

  set tidy {}
  foreach line $body {
    if {$line ne "" || [lindex $tidy end] ne ""} {
      lappend tidy $line
    }
  }
  set body $tidy

  # Reference figures, which the check in a session of its own must reproduce
  set figures {}
  dict for {key value} [slacks $body] {
    lappend figures "[string map {, { }} $key] $value"
  }

  set head [list \
    "# Written by scripts/write_handoff_sdc.tcl from $source_sdc" \
    "# Layout $::env(HANDOFF_DEF) at SS, parasitics $parasitics" \
    "#" \
    "# Port delays count from the clock edge at the block's pin. Each is the budget of $source_sdc plus" \
    "# (inputs) or minus (outputs) the clock arrival at the register nearest the mean arrival of its" \
    "# clock in this layout, late for -max and early for -min. A generated clock's delays count from its" \
    "# own insertion, which is taken off (ps):"]
  dict for {clock values} $arrivals {
    lappend head [format "#   %-9s late %8.3f  early %8.3f  at %s" $clock \
      [dict get $values max] [dict get $values min] [dict get $values pin]]
    if {[dict get $values insertion max] != 0.0} {
      lappend head [format "#   %-9s insertion late %8.3f  early %8.3f" "" \
        [dict get $values insertion max] [dict get $values insertion min]]
    }
  }
  lappend head "#" "# Worst slack with $source_sdc on this layout, for the check (ps; all paths, then each delay):"
  foreach row $figures {
    lappend head "# slack [join $row { }]"
  }
  lappend head ""

  set file [open $written w]
  puts $file [join [concat $head $body] \n]
  close $file
  puts "Wrote $written: $converted port delays made plain, worst setup slack [lindex $figures 0 2] ps"
}

proc check_sdc {written tolerance} {
  # The file must stand without the sign-off command's procedures.
  set lines [lines_of $written]
  foreach line $lines {
    if {![regexp {^\s*#} $line] && [regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      fail "$written still needs the sign-off helper: $line"
    }
  }
  read_sdc $written
  foreach procedure {at_mean_arrival mean_clock_arrival} {
    if {[info commands $procedure] ne ""} {
      fail "$procedure is defined in this session"
    }
  }

  set expected {}
  foreach line $lines {
    if {[regexp {^# slack (\S+) (max|min) (\S+)$} $line -> key side value]} {
      dict set expected $key,$side $value
    }
  }
  if {![dict exists $expected all,max]} {
    fail "$written holds no reference figures"
  }

  set measured [slacks $lines]

  set misses 0
  dict for {key value} $measured {
    if {![dict exists $expected $key]} {
      puts "FAULT $key: no reference figure"
      incr misses
      continue
    }
    set reference [dict get $expected $key]
    if {$value eq "none" || $reference eq "none"} {
      set equal [expr {$value eq $reference}]
    } else {
      set equal [expr {abs($value - $reference) <= $tolerance}]
    }
    puts [format "%-10s %10s %10s  %s" $key $reference $value [expr {$equal ? "equal" : "DIFFERS"}]]
    if {!$equal} {
      incr misses
    }
  }
  if {[dict size $measured] != [dict size $expected]} {
    puts "FAULT [dict size $expected] reference figures, [dict size $measured] measured"
    incr misses
  }
  if {$misses} {
    fail "$written: $misses slacks differ from those of its source by more than $tolerance ps"
  }
  puts "Slacks of $written equal those of its source within $tolerance ps:\
    worst setup [dict get $measured all,max] ps, worst hold [dict get $measured all,min] ps"
}

switch $step {
  write { write_sdc $source_sdc $written $parasitics }
  check { check_sdc $written $tolerance }
  default { fail "HANDOFF_STEP must be write or check, not $step" }
}
exit 0
