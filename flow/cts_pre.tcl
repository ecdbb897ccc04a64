# Ahead of the clock tree

set block [ord::get_db_block]

# Clock roots in LVT
# The divider, the inverter behind it and the three muxes stand ahead of the trees, so their delay is
# insertion that no tree can win back. The cfg_clk path through the divider sets how late the core_clk
# leaves must arrive.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_clocks/u_*_mux/u_cell} $name]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  } elseif {[string match {u_clocks/cfg_div_q*} $name]} {
    $inst swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_L]
  }
  if {$name eq "u_clocks/u_cfg_mux/u_cell"} {
    foreach iterm [[[$inst findITerm A1] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match INV* [[$driver getMaster] getName]]} {
        $driver swapMaster [$db findMaster INVx4_ASAP7_75t_L]
      }
    }
  }
}

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that
# launch into them. The pins are hung on the register tree's leaves once it stands.
set roots {}
foreach inst [$block getInsts] {
  if {[string match {u_clocks/u_*_mux/u_cell} [string map {\\ {}} [$inst getName]]]} {
    dict set roots [[$inst findITerm Y] getNet] [$inst getName]
  }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $roots $net]} {
      lappend ::macro_clock_pins [list $iterm [dict get $roots $net]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their roots"

# Non-default rule for the trunk, double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# Divider off the tree
# As a sink of core_clk the divider register would be delayed to the core leaves, and the cfg_clk tree
# would then start half an insertion late. It goes back onto the root once the core tree stands.
set ::divider_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_clocks/cfg_div_q*} [string map {\\ {}} [$inst getName]]]} {
    set iterm [$inst findITerm CLK]
    lappend ::divider_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::divider_clock_pins] divider register taken off core_clk"

# Spine from the corner pin
# The core and cfg muxes and the divider leave the corner fence for the centre of the core_clk
# registers, and one BUFx24 beside the pin drives them over a single wide wire on M6 and M7. The tree
# builder then starts at the centre, where a tree rooted at the corner first branched only after a root
# and a repeater of its own. A repeater on the spine would cost more than the wire delay it saves.
set group [$block findGroup clock_roots]
set core_mux_inst ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_clocks/u_core_mux/u_cell"} { set core_mux_inst $inst }
}
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$core_mux_inst findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set moved {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_clocks/u_core_mux/*} $name] || [string match {u_clocks/u_cfg_mux/*} $name] ||
      [string match {u_clocks/cfg_div_q*} $name]} {
    lappend moved $inst
  }
}
# The buffers and inverters between the divider and the cfg mux go along.
foreach inst $moved {
  if {[string map {\\ {}} [$inst getName]] ne "u_clocks/u_cfg_mux/u_cell"} continue
  set net [[$inst findITerm A1] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    lappend moved $driver
    set net [[$driver findITerm A] getNet]
  }
}
# So does the divider's own loop, the few gates from its output back to its input, which would
# otherwise stay at the corner and stretch the loop and the cfg mux input across the core.
proc cone {start direction} {
  set cells {}
  set frontier [list $start]
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $cells $inst]} continue
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}
foreach inst $moved {
  if {![string match {u_clocks/cfg_div_q*} [string map {\\ {}} [$inst getName]]]} continue
  set forward [cone [[$inst findITerm QN] getNet] forward]
  set backward [cone [[$inst findITerm D] getNet] backward]
  foreach cell [dict keys $forward] {
    if {[dict exists $backward $cell] && [lsearch $moved $cell] < 0} { lappend moved $cell }
  }
}

foreach inst $moved {
  if {$group ne "NULL"} { $group removeInst $inst }
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}

set core_clk_net [[$block findBTerm core_clk] getNet]
set spine_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] core_clk_spine_buf]
set core_box [$block getCoreArea]
$spine_buffer setLocation [expr {[$core_box xMin] + round(($::env(CLOCK_ROOT_WIDTH) + 0.5) * [$block getDbUnitsPerMicron])}] \
  [$core_box yMin]
$spine_buffer setPlacementStatus PLACED
set spine [odb::dbNet_create $block core_clk_spine]
$spine setSigType CLOCK
[$spine_buffer findITerm A] connect $core_clk_net
[$spine_buffer findITerm Y] connect $spine
set mux_input [$core_mux_inst findITerm A1]
$mux_input disconnect
$mux_input connect $spine

# Scan clock buffer at its pin
# scan_clk now runs from the north pin to the net mux at the corner and to the two muxes at the centre,
# about 440 um of wire, which a port buffer of the ordinary size drives to within a few percent of the
# slew limit at SS.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] scan_clk_port_buf]
$scan_buffer setLocation [$scan_box xMin] [expr {[$core_box yMax] - round(1.08 * [$block getDbUnitsPerMicron])}]
$scan_buffer setPlacementStatus PLACED
set scan_clk_loads [lmap iterm [$scan_clk_net getITerms] {set iterm}]
set buffered [odb::dbNet_create $block scan_clk_buffered]
foreach iterm $scan_clk_loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$scan_buffer findITerm A] connect $scan_clk_net
[$scan_buffer findITerm Y] connect $buffered
global_connect
set_dont_touch [get_cells scan_clk_port_buf]
detailed_placement

create_ndr -name clock_spine -width {M6:M7 0.16} -spacing {M6:M7 0.08}
$spine setNonDefaultRule [$block findNonDefaultRule clock_spine]
set_dont_touch [get_cells core_clk_spine_buf]
set_dont_touch [get_nets core_clk_spine]
puts [format "Clock spine: %d cells to (%.1f, %.1f) um, BUFx24 at the pin drives core_clk_spine" [llength $moved] \
  [expr {$centre_x / double([$block getDbUnitsPerMicron])}] [expr {$centre_y / double([$block getDbUnitsPerMicron])}]]

# Trees below the muxes only, so that the spine is not buffered again
set ::env(CTS_TREE_ARGS) $::env(CTS_ARGS)
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap net [dict keys $roots] {$net getName}]]]
