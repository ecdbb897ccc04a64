# Hold closure of a layout: one corner and mode per session, then a summary of all of them

set platform $::env(PLATFORM_DIR)
set session [info exists ::env(REPORT_CORNER)]
set corner [expr {$session ? $::env(REPORT_CORNER) : "SS"}]

# Libraries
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
set block [ord::get_db_block]

proc area_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set classes {within-domain core-to-cfg SRAM-pin shift}

if {$session} {
  set mode $::env(REPORT_MODE)

  # Parasitics
  set routed [expr {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"}]
  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set parasitics [file tail $::env(REPORT_SPEF)]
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
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Constraints
  # Port budgets count from the mean clock arrival of this layout, which the constraints take
  # only once the tree is built.
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]

  # Endpoints of the SRAM-pin and shift classes
  set macros {}
  foreach macro $::env(REPORT_MACROS) {
    lappend macros {*}[get_cells -filter "ref_name == $macro" *]
  }
  set sram_pins {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict set sram_pins [get_full_name $pin] $pin
    }
  }
  set shift_pins {}
  foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"] \
                      [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*" *] -filter "lib_pin_name == D"] \
                      [get_ports scan_out*]] {
    dict set shift_pins [get_full_name $pin] $pin
  }

  # One path group for each class
  # The groups that end on pins take precedence over those between clocks, and every other path
  # stays in its clock's own group, which is the within-domain class.
  group_path -name SRAM-pin -to [dict values $sram_pins]
  group_path -name shift -to [dict values $shift_pins]
  if {$mode eq "func"} {
    group_path -name core-to-cfg -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    group_path -name core-to-cfg -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  }

  # Worst hold slack of each class, and its path for the log
  set worst {}
  set worst_path {}
  foreach group [sta::path_group_names] {
    set class [expr {$group in $classes ? $group : "within-domain"}]
    foreach path [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set worst_path $class [list [get_full_name [get_property $path startpoint]] \
                                         [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  dict for {class ends} $worst_path {
    puts [format "Worst %s path: %s to %s, %.1f ps" $class {*}$ends [dict get $worst $class]]
  }

  # Hold buffers, each given the class of the paths it delays
  # The class follows from the endpoints behind the buffer and, between the two synchronous clocks,
  # from the registers that launch into it.
  # Ports among the endpoints and startpoints stand for the top level, which has no clock pins.
  proc clocks_of {cells} {
    set names {}
    foreach cell $cells {
      if {[get_full_name $cell] eq ""} continue
      foreach pin [get_pins -of_objects $cell -filter is_clock] {
        foreach clock [get_property $pin clocks] {
          lappend names [get_name $clock]
        }
      }
    }
    lsort -unique $names
  }

  set buffers {}
  foreach buffer [get_cells hold*] {
    set endpoints [sta::get_fanout -from [get_pins -of_objects $buffer -filter "direction == output"] \
                     -endpoints_only -flat]
    set class ""
    foreach pin $endpoints {
      set name [get_full_name $pin]
      if {[dict exists $sram_pins $name]} {
        set class SRAM-pin
        break
      }
      if {[dict exists $shift_pins $name]} {
        set class shift
      }
    }
    if {$class eq ""} {
      set capture [clocks_of [lmap pin $endpoints {get_cells -of_objects $pin}]]
      set launch [clocks_of [sta::get_fanin -to [get_pins -of_objects $buffer -filter "direction == input"] \
                               -startpoints_only -only_cells -flat]]
      if {("core_clk" in $launch && "cfg_clk" in $capture) || ("cfg_clk" in $launch && "core_clk" in $capture)} {
        set class core-to-cfg
      } else {
        set class within-domain
      }
    }
    dict lappend buffers $class [area_of [$block findInst [get_full_name $buffer]]]
  }

  # Rows for the summary
  set rows {}
  set misses 0
  foreach class $classes {
    set areas [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : {}}]
    set area [tcl::mathop::+ 0.0 {*}$areas]
    # Every register runs on scan_clk in shift, so that mode has no core-to-cfg paths.
    set slack -
    if {[dict exists $worst $class]} {
      set slack [format %.1f [dict get $worst $class]]
      set result [expr {$slack < 0 ? "MISS" : "met"}]
    } elseif {$mode eq "shift" && $class eq "core-to-cfg"} {
      set result "none in shift"
    } else {
      set result "MISS, no paths"
    }
    if {[string match MISS* $result]} {
      incr misses
    }
    lappend rows [format "%-6s %-6s %-14s %10s %8d %10.2f  %s" $corner $mode $class $slack [llength $areas] $area $result]
  }
  set table [open $::env(REPORT_TABLE) w]
  puts $table "parasitics $parasitics"
  puts $table [join $rows \n]
  dict for {class ends} $worst_path {
    puts $table [list path $corner $mode $class {*}$ends]
  }
  close $table
  puts [join $rows \n]
  exit [expr {$misses > 0}]
}

# Summary: areas from the layout, hold rows from the sessions
set cell_area 0.0
set buffer_area 0.0
set cells 0
set slvt_cells 0
set buffers 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set area [area_of $inst]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt_cells
    }
    if {[string match hold* [$inst getName]]} {
      set buffer_area [expr {$buffer_area + $area}]
      incr buffers
    }
  }
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP BLOCK}} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set buffer_share [expr {100.0 * $buffer_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set misses {}
if {$buffer_share > 10.0} {
  lappend misses "hold buffers"
}
if {$slvt_share > 35.0} {
  lappend misses SLVT
}

# Hold buffers, and the summary of every session with the worst path of each class
set generator "Written by scripts/report_hold.tcl (make hold-report) from $::env(REPORT_DEF)"
set buffer_lines [list $generator "" \
  [format "Standard cells     %d cells, %.1f um2" $cells $cell_area] \
  [format "Hold buffers       %d cells, %.1f um2, %.2f%% of standard-cell area (limit 10%%)  %s" \
     $buffers $buffer_area $buffer_share [expr {"hold buffers" in $misses ? "MISS" : "met"}]] \
  [format "SLVT cells         %d, %.2f%% of cells (limit 35%%)  %s" \
     $slvt_cells $slvt_share [expr {"SLVT" in $misses ? "MISS" : "met"}]] \
  [format "Utilization        %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $placed_area / $core_area}]]]

set lines [list $generator "" \
  [format "%-6s %-6s %-14s %10s %8s %10s  %s" corner mode class "slack ps" buffers "area um2" result]]
set paths {}
set sources {}
foreach fragment $::env(REPORT_FRAGMENTS) {
  set file [open $fragment]
  set rows [split [string trimright [read $file]] \n]
  close $file
  foreach row $rows {
    if {[regexp {^parasitics (.*)$} $row -> source]} {
      lappend sources $source
    } elseif {[lindex $row 0] eq "path"} {
      lassign $row - session_corner session_mode class start end
      lappend paths [format "%-6s %-6s %-14s %s\n%29s to %s" $session_corner $session_mode $class $start "" $end]
    } else {
      lappend lines $row
      if {[string match *MISS* $row]} {
        lappend misses [join [lrange $row 0 2]]
      }
    }
  }
}
lappend lines "" "Worst path of each class, from its start to its end point" "" {*}$paths
lappend lines "" "Parasitics: [join [lsort -unique $sources] {, }]. Timed with the constraints' OCV derates."

foreach {variable content} [list REPORT_BUFFERS $buffer_lines REPORT_SUMMARY $lines] {
  set table [open $::env($variable) w]
  puts $table [join $content \n]
  close $table
  puts [join $content \n]
  puts ""
}
if {[llength $misses]} {
  puts "Hold targets missed: [join $misses {, }]"
  exit 1
}
puts "Hold targets met"
