# Floorplan and scan targets of a floorplan or placed database

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Outline: a 1.6:1 core, 53% full at the floorplan
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
  lappend faults [format "core is %.3f:1, not 1.6:1" $aspect]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_WELLTAP BLOCK}} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]
if {$::env(CHECK_STAGE) eq "floorplan" && abs($utilization - 53.0) > 1.5} {
  lappend faults [format "utilization %.1f%% at the floorplan, not 53%%" $utilization]
}

# Macros: keep-outs, orientation and what each pin edge faces
# A pin edge needs a logic channel of its own; a back edge may only meet another macro's back.
set halo 2.0
set channel 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    lappend faults "$name is turned ($orientation)"
    continue
  }
  set pins_west [expr {$orientation in {R0 MX}}]
  foreach side {west east} {
    set facing [expr {($side eq "west") == $pins_west}]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set neighbour ""
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
        set neighbour $other
      }
    }
    set gap [microns $gap]
    if {$gap < $halo} {
      lappend faults [format "%s has %.2f um on its %s side" $name $gap $side]
    }
    if {$facing && $gap < $channel} {
      lappend faults [format "pins of %s face %s %.2f um away" $name \
        [expr {$neighbour eq "" ? "the core edge" : [plain [$neighbour getName]]}] $gap]
    }
    if {!$facing && $neighbour ne "" && $gap < $channel} {
      set other_west [expr {[$neighbour getOrient] in {R0 MX}}]
      if {($side eq "west") != $other_west} {
        lappend faults "back of $name meets the pins of [plain [$neighbour getName]]"
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set clear [expr {max([$box xMin] - [$row_box xMax], [$row_box xMin] - [$box xMax],
                         [$box yMin] - [$row_box yMax], [$row_box yMin] - [$box yMax])}]
    if {[microns $clear] < $halo - 0.001} {
      lappend faults [format "%s has cell rows %.2f um away" $name [microns $clear]]
      break
    }
  }
}
puts "Macros: [llength $macros] checked"

# Pins by edge
set sides {
  net_* west  core_clk southwest  core_rst_n southwest  host_* east
  csr_* north  cfg_* north  scan_* north
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$want eq "" || [llength $bpins] == 0} {
    lappend faults "pin $name is not placed by a rule"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set corner [expr {[microns [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]] < 20.0}]
  set ok [switch $want {
    west { expr {$west} }
    east { expr {$east} }
    north { expr {$north} }
    southwest { expr {($west || $south) && $corner} }
  }]
  if {!$ok} {
    lappend faults "pin $name is not on the $want edge"
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend faults "pin $name is above M7"
      }
    }
  }
}

# Routing layers: signals on M2 to M7, supply on M8 and M9 at the top
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend faults "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "$supply has no straps on $layer"
    }
  }
  set pins {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pins [[$shape getTechLayer] getName] 1
    }
  }
  if {[dict keys $pins] ne "M9"} {
    lappend faults "$supply pins are on [dict keys $pins], not M9"
  }
}

# Scan chains, traced from scan_in to scan_out
# Each chain runs through buffers, its scan flops (with a lockup latch at each change of clock tree) and
# an AND with scan_mode to scan_out. Buffers and pairs of inverters that repair puts on the way are
# followed; a pin behind an odd number of inverters is no link of the chain.
proc next_on_chain {net lockup_cells} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach {net inverted} $nets {
      if {!$inverted} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $cell] && $pin eq "SI") || ([string match $lockup_cells $cell] && $pin eq "D")} {
          if {!$inverted} { lappend found $iterm }
        } elseif {[string match AND2* $cell]} {
          set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
          if {!$inverted && $other ne "NULL" && [$other getName] eq "scan_mode"} { lappend found $iterm }
        } elseif {[regexp {^(BUF|HB)} $cell]} {
          lappend further [[$inst findITerm Y] getNet] $inverted
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
          lappend further [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
      }
    }
    set nets $further
  }
  return $found
}

proc root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [plain [$driver getName]]
    }
  }
}

if {$::env(CHECK_STAGE) eq "place"} {
  set chains [dict get $settings SCAN_CHAINS]
  # placement repair may size the lockup latches, so any drive strength and threshold of the cell counts
  set lockup_cells [regsub {x[0-9]+_ASAP7_75t_.*$} [dict get $settings SCAN_LOCKUP_CELL] {x*_ASAP7_75t_*}]
  set lengths {}
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    set latched 0
    set gated 0
    while {1} {
      set next [next_on_chain $net $lockup_cells]
      if {[llength $next] != 1} {
        lappend faults "chain $chain has [llength $next] ways on after $length flops"
        break
      }
      set next [lindex $next 0]
      if {[$next getTypeName] eq "dbBTerm"} {
        if {[$next getName] ne "scan_out\[$chain\]" || !$gated} {
          lappend faults "chain $chain ends at [$next getName], gated $gated"
        }
        break
      }
      set inst [$next getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell]} {
        if {$previous ne "" && [root_of $previous] ne [root_of $inst] && !$latched} {
          lappend faults "chain $chain changes clock tree at [plain [$inst getName]] without a lockup latch"
        }
        set previous $inst
        set latched 0
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match $lockup_cells $cell]} {
        set latched 1
        set net [[$inst findITerm Q] getNet]
      } else {
        set gated 1
        set net [[$inst findITerm Y] getNet]
      }
    }
    lappend lengths $length
    incr total $length
  }
  puts "Scan: chain lengths $lengths"
  if {[llength [lsort -unique $lengths]] != 1 || [lindex $lengths 0] % 2 || [lindex $lengths 0] == 0} {
    lappend faults "chains are not of one even length: [lsort -unique $lengths]"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$scan_flops != $total} {
    lappend faults "[expr {$scan_flops - $total}] scan flops are on no chain"
  }
  set left_out {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
      set excluded 0
      foreach pattern [dict get $settings SCAN_EXCLUDE] {
        if {[string match $pattern [plain [$inst getName]]]} { set excluded 1 }
      }
      if {!$excluded} { lappend left_out [plain [$inst getName]] }
    }
  }
  puts "Scan: [llength $left_out] registers left out of the chains: $left_out"
  if {[llength $left_out] >= 32} {
    lappend faults "[llength $left_out] registers left out of the chains"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "Floorplan and scan targets met"
