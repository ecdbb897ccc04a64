# Clock tree figures of one corner, from a layout DEF

set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)

# Libraries of the corner
# Where the kit has two releases of a library, the first is taken, as the flow takes it. The macros
# have a typical view only, which serves every corner.
foreach vt $::env(REPORT_VTS) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(REPORT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(REPORT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(REPORT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
if {[info exists ::env(REPORT_EDIT)]} {
  source $::env(REPORT_EDIT)
}

# Parasitics
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"}]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "from [file tail $::env(REPORT_SPEF)]"
} elseif {$routed} {
  # The technology LEF gives the cuts no resistance, so they take the platform's (in kilohms).
  set rc [open $platform/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut resistance]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The extraction reaches the timer only through a SPEF file.
  set spef [file rootname $::env(REPORT_TABLE)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  # Clock wires are estimated on the layers that the flow gives them, as the tree builder priced them.
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Constraints
# Port budgets count from the mean clock arrival of this layout, which the constraints take
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The tree is judged by its nominal delays, so the OCV derates of the constraints come off.
unset_timing_derate

# Dividers
# The cfg_clk divider sits at the root of core_clk by design. It is a source of the cfg_clk tree, not
# a sink of core_clk's.
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach cell [sta::get_fanin -to [get_property $clock sources] -startpoints_only -only_cells -flat] {
      dict set dividers [get_full_name $cell] 1
    }
  }
}

# Arrival at every register and macro clock pin, by clock, as {arrival pin} pairs
# The macros hang on the register trees and count for insertion and skew, but the mean arrival that
# the port budgets count from is that of the registers alone.
set sinks {}
set sink_pins {}
set registers {}
set register_cells {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $dividers [get_full_name $cell]]} continue
  dict set register_cells [get_full_name $cell] 1
  set arrival [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  dict set sink_pins [get_full_name $pin] $pin
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $arrival
    if {![get_property $cell is_macro]} {
      dict lappend registers [get_name $clock] $arrival
    }
  }
}

# Registers on port paths
# Resets enter synchronizers under a bound that ignores clock latency, and scan ports are constant
# outside shift, so neither has port registers. A macro counts only with the clock pin that times
# its pin on the port path.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {_rst_n$|^scan_} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_clock_pins {}
foreach pin [concat [sta::get_fanout -from $inputs -endpoints_only -flat] [sta::get_fanin -to $outputs -flat]] {
  set cell [get_cells -of_objects $pin]
  if {![dict exists $register_cells [get_full_name $cell]]} continue
  foreach clock_pin [get_pins -of_objects $cell -filter is_clock] {
    if {[get_property $cell is_macro] && ![llength [get_timing_edges -from $clock_pin -to $pin]]} continue
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set port_sinks {}
dict for {name pin} $port_clock_pins {
  foreach clock [get_property $pin clocks] {
    dict lappend port_sinks [get_name $clock] [list [get_property $pin arrival_max_rise] $name]
  }
}

# Table, and the pins behind each figure
# Insertion limits hold at the slow corner, skew and port spread at every corner.
set insertion_limits {core_clk 350 cfg_clk 420}
set skew_limit 80
set spread_limit 30
set misses {}
set lines [list "Clock trees at $corner, parasitics $parasitics, without OCV derates (ps)" \
  [format "%-9s %6s %9s %9s %9s %10s %9s  %s" clock sinks earliest insertion skew "port regs" spread result]]
set notes {}
foreach clock {core_clk cfg_clk net_clk} {
  set ordered [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest earliest_pin
  lassign [lindex $ordered end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set values [lmap sink [dict get $registers $clock] {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  set spread_pin -
  set port_count 0
  if {[dict exists $port_sinks $clock]} {
    set port_count [llength [dict get $port_sinks $clock]]
    foreach sink [dict get $port_sinks $clock] {
      lassign $sink arrival pin
      if {abs($arrival - $mean) > $spread} {
        set spread [expr {abs($arrival - $mean)}]
        set spread_pin $pin
      }
    }
  }

  set result {}
  if {$corner eq "SS" && [dict exists $insertion_limits $clock] && $latest > [dict get $insertion_limits $clock]} {
    lappend result "insertion over [dict get $insertion_limits $clock]"
  }
  if {$skew > $skew_limit} {
    lappend result "skew over $skew_limit"
  }
  if {$spread > $spread_limit} {
    lappend result "port spread over $spread_limit"
  }
  if {[llength $result]} {
    lappend misses $clock
    set result "MISS [join $result {, }]"
  } else {
    set result met
  }
  lappend lines [format "%-9s %6d %9.1f %9.1f %9.1f %10d %9.1f  %s" $clock [llength $ordered] $earliest $latest \
    $skew $port_count $spread $result]
  lappend notes [format "%s: earliest %s, latest %s, mean %.1f, farthest port register %s" $clock \
    $earliest_pin $latest_pin $mean $spread_pin]
}
lappend lines {*}$notes

# Insertion by segment
# The path to each clock's latest sink, cell by cell from the pin. The trunk ends at the input of the
# first cell behind the clock mux that drives more than one cell of the tree; below it the tree builder
# balances.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
proc tree_fanout {pin} {
  set count 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] is_buffer] || [get_property [get_cells -of_objects $load] is_inverter]
        || [string match "*_mux/u_cell" [get_full_name [get_cells -of_objects $load]]]} {
      incr count
    }
  }
  return $count
}
foreach clock {core_clk cfg_clk net_clk} {
  set latest_pin [lindex [lsort -real -index 0 [dict get $sinks $clock]] end 1]
  set stages {}
  set seen {}
  set pin [dict get $sink_pins $latest_pin]
  while {1} {
    set driver [clock_driver $pin]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[dict exists $seen [get_full_name $cell]]} break
    dict set seen [get_full_name $cell] 1
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch [get_property $candidate clocks] [get_clocks $clock]] >= 0 || ($input eq "" &&
          [llength [get_property $candidate clocks]])} {
        set input $candidate
      }
    }
    if {$input eq ""} break
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $input arrival_max_rise] [get_property $driver arrival_max_rise] [tree_fanout $driver]]]
    set pin $input
  }
  set trunk_end ""
  set below_mux [expr {[lsearch -glob $stages {*_mux/u_cell *}] < 0}]
  foreach stage $stages {
    if {[string match *_mux/u_cell [lindex $stage 0]]} {
      set below_mux 1
      continue
    }
    if {$below_mux && [lindex $stage 4] > 1} {
      set trunk_end [lindex $stage 2]
      break
    }
  }
  set latest [get_property [dict get $sink_pins $latest_pin] arrival_max_rise]
  if {$trunk_end eq ""} {
    lappend lines [format "%s segments: no branching cell on the path to %s" $clock $latest_pin]
  } else {
    lappend lines [format "%s segments: pin to first branch %.1f, first branch to latest sink %.1f (%d cells on the path)" \
      $clock $trunk_end [expr {$latest - $trunk_end}] [llength $stages]]
  }
  foreach stage $stages {
    lassign $stage name master input_arrival output_arrival fanout
    lappend lines [format "  %-38s %-20s in %6.1f  out %6.1f  tree fanout %d" $name $master $input_arrival \
      $output_arrival $fanout]
  }
}

set table [open $::env(REPORT_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
if {[llength $misses]} {
  exit 1
}
