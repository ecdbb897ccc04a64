# Hand-off Liberty model against the block's own timing at its pins, at one corner

proc fault {message} {
  puts "FAULT $message"
  if {[info exists ::env(REPORT_TABLE)]} {
    set table [open $::env(REPORT_TABLE) a]
    puts $table "FAULT $message"
    close $table
  }
  exit 1
}

foreach variable {PLATFORM_DIR REPORT_VTS REPORT_MACROS REPORT_DEF REPORT_SPEF REPORT_SDC REPORT_LIBERTY REPORT_CORNER
                  REPORT_PORTS REPORT_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fault "$variable is not set"
  }
}
foreach variable {REPORT_DEF REPORT_SPEF REPORT_SDC REPORT_LIBERTY} {
  if {![file readable $::env($variable)]} {
    fault "$variable: no file $::env($variable)"
  }
}
# A model or parasitics older than the layout belong to an earlier one
foreach variable {REPORT_LIBERTY REPORT_SPEF} {
  if {[file mtime $::env($variable)] < [file mtime $::env(REPORT_DEF)]} {
    fault "$variable $::env($variable) is older than the layout $::env(REPORT_DEF)"
  }
}
file delete $::env(REPORT_TABLE)
set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set ports $::env(REPORT_PORTS)
set load 10.0

# Libraries and layout, as the other reports load them
foreach vt $::env(REPORT_VTS) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(REPORT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(REPORT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(REPORT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(REPORT_DEF)
foreach port $ports {
  if {[llength [get_ports -quiet $port]] != 1} {
    fault "no port $port in the layout"
  }
}
read_spef $::env(REPORT_SPEF)

# Constraints, read after the parasitics as the hand-off session reads them
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]


proc number {value what} {
  if {![string is double -strict $value]} {
    fault "unreadable number '$value' for $what"
  }
  return $value
}

# Block figures
# An input's setup figure is the capture period less its arrival and its worst setup slack, and its hold
# figure the arrival less its worst hold slack. Both count from the clock edge at the block's clock pin,
# as the model's checks do. Ends under a path delay exception are no register checks and are skipped.
proc block_figures {port} {
  set pin [get_ports $port]
  set figures {}
  if {[get_property $pin direction] eq "input"} {
    foreach {arc delay} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -from $pin -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint] {
        if {![$path_end is_check]} continue
        set slack [number [get_property $path_end slack] "$port $arc slack"]
        set arrival [number [get_property [lindex [get_property $path_end points] 0] arrival] "$port arrival"]
        set clock [get_property $path_end endpoint_clock]
        set period [number [get_property $clock period] "[get_name $clock] period"]
        set value [expr {$arc eq "setup" ? $period - $arrival - $slack : $arrival - $slack}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value [get_name $clock] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {$worst eq ""} {
        fault "no $arc check from $port"
      }
      dict set figures $arc $worst
    }
  } else {
    foreach {arc delay} {max max min min} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path_end eq ""} {
        fault "no $delay path to $port"
      }
      set arrival [number [get_property [lindex [get_property $path_end points] end] arrival] "$port $arc arrival"]
      dict set figures $arc [list $arrival [get_name [get_property $path_end startpoint_clock]] \
                               [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $figures
}

set derated {}
foreach port $ports {
  dict set derated $port [block_figures $port]
}

# Clock uncertainty, which the timer gives back only through a written SDC
set written [file rootname $::env(REPORT_TABLE)]_constraints.sdc
write_sdc -no_timestamp $written
set file [open $written]
set uncertainty {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?(\S+)\s+(.+)$} $line -> arc value clocks]} {
    number $value "uncertainty in $written"
    foreach clock [string map {"[get_clocks " "" "]" "" "\{" "" "\}" ""} $clocks] {
      foreach side [expr {$arc eq "" ? {setup hold} : $arc}] {
        dict set uncertainty $clock $side $value
      }
    }
  }
}
close $file
file delete $written

# Without derates
unset_timing_derate
set plain {}
foreach port $ports {
  dict set plain $port [block_figures $port]
}

# Model arcs
# A check is read at zero slews on both pins and a clock-to-output arc at zero clock slew, each the worse
# of rise and fall. The model keeps early output times in the groups that carry an sdf_cond. Its load
# axis is the whole net, whose own wire the model gives as the pin's capacitance, so an output is read
# at that plus the constraints' 10 fF.
proc group_end {text open} {
  set depth 0
  set at $open
  while {1} {
    set next [string first "\{" $text $at]
    set close [string first "\}" $text $at]
    if {$close < 0} {
      return -1
    }
    if {$next >= 0 && $next < $close} {
      incr depth
      set at [expr {$next + 1}]
    } else {
      incr depth -1
      set at [expr {$close + 1}]
      if {$depth == 0} {
        return $close
      }
    }
  }
}

proc interpolate {index values x} {
  if {[llength $index] != [llength $values]} {
    fault "table of [llength $values] values on an index of [llength $index]"
  }
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $x > [lindex $index $i+1]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  expr {[lindex $values $i] + ($x - $x0) / ($x1 - $x0) * ([lindex $values $i+1] - [lindex $values $i])}
}

proc table_value {templates template rows load what} {
  set numbers {}
  foreach row $rows {
    set values [split [string map {" " "" "\\" "" "\n" ""} $row] ,]
    foreach value $values {
      number $value $what
    }
    lappend numbers $values
  }
  if {$template eq "scalar"} {
    return [lindex $numbers 0 0]
  }
  if {![dict exists $templates $template]} {
    fault "$what: no template $template"
  }
  set axes [dict get $templates $template]
  set point [lmap axis $axes {expr {[lindex $axis 0] eq "total_output_net_capacitance" ? $load : 0.0}}]
  if {[llength $axes] == 1} {
    return [interpolate [lindex $axes 0 1] [lindex $numbers 0] [lindex $point 0]]
  }
  set column [lmap row $numbers {interpolate [lindex $axes 1 1] $row [lindex $point 1]}]
  interpolate [lindex $axes 0 1] $column [lindex $point 0]
}

set file [open $::env(REPORT_LIBERTY)]
set liberty [read $file]
close $file
set templates {}
foreach {- name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $liberty] {
  set axes {}
  foreach n {1 2 3} {
    if {[regexp "variable_$n\\s*:\\s*(\\w+)" $body -> variable] && [regexp "index_$n\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
      set index [split [string map {" " ""} $index] ,]
      foreach value $index {
        number $value "index of $name"
      }
      lappend axes [list $variable $index]
    }
  }
  dict set templates $name $axes
}

proc model_arcs {liberty templates port load} {
  set name [string map {[ \\[ ] \\]} $port]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\\{" $liberty match]} {
    fault "the model has no pin $port"
  }
  set open [lindex $match 1]
  set body [string range $liberty $open [group_end $liberty $open]]
  if {![regexp {^[^\}]*?\scapacitance\s*:\s*([^;\s]+)\s*;} $body -> capacitance]} {
    fault "$port: no capacitance in the model"
  }
  set load [expr {$load + [number $capacitance "$port capacitance"]}]
  set arcs {}
  foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] {
    set open [lindex $match 1]
    set group [string range $body $open [group_end $body $open]]
    if {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related] || ![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type]} {
      fault "$port: a timing group without related_pin or timing_type"
    }
    switch -glob -- $type {
      setup_rising { set arc setup; set tables {rise_constraint fall_constraint} }
      hold_rising { set arc hold; set tables {rise_constraint fall_constraint} }
      rising_edge { set arc [expr {[string match *sdf_cond* $group] ? "min" : "max"}]; set tables {cell_rise cell_fall} }
      default { continue }
    }
    set values {}
    foreach table $tables {
      if {[regexp "$table\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\\{\\s*values\\s*\\((\[^)\]*)\\)" $group -> template list]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $list] {string trim $row \"}]
        lappend values [table_value $templates $template $rows $load "$port $type $table"]
      }
    }
    if {![llength $values]} {
      fault "$port: $type arc without tables"
    }
    set value [expr {$arc eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    if {[dict exists $arcs $arc]} {
      set old [lindex [dict get $arcs $arc] 0]
      if {$arc eq "min" ? $value >= $old : $value <= $old} continue
    }
    dict set arcs $arc [list $value $related]
  }
  return $arcs
}

# Table
set lines [list "Written by scripts/compare_liberty.tcl (make liberty-compare) from $::env(REPORT_DEF)" \
  "Model $::env(REPORT_LIBERTY), parasitics $::env(REPORT_SPEF), constraints $::env(REPORT_SDC), corner $corner" "" \
  [format "%-18s %-9s %-9s %-11s %9s %11s %9s %12s" port clock "model pin" arc block "no derates" model uncertainty]]
foreach port $ports {
  set arcs [model_arcs $liberty $templates $port $load]
  foreach arc [dict keys [dict get $derated $port]] {
    if {![dict exists $arcs $arc]} {
      fault "the model has no $arc arc at $port"
    }
    lassign [dict get $derated $port $arc] block clock end
    lassign [dict get $arcs $arc] model related
    set margin -
    set label [dict get {setup setup hold hold max "output, max" min "output, min"} $arc]
    if {$arc in {setup hold}} {
      if {![dict exists $uncertainty $clock $arc]} {
        fault "no $arc uncertainty on $clock"
      }
      set margin [format %.1f [dict get $uncertainty $clock $arc]]
    }
    lappend lines [format "%-18s %-9s %-9s %-11s %9.1f %11.1f %9.1f %12s" $port $clock $related $label \
                     $block [lindex [dict get $plain $port $arc] 0] $model $margin]
    puts "$port $arc: worst path at $end"
  }
}
lappend lines "" "Figures in ps. Inputs: setup and hold requirement against the clock edge at the block's clock pin,\
with the constraints' clock uncertainty. Outputs: latest and earliest arrival at $load fF."

set table [open $::env(REPORT_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
