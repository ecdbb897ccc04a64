# After the clock tree: macro clock pins, the trunk's rule, port budgets and repair

set block [ord::get_db_block]

proc clock_source_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Macro clock pins onto the register tree
# Each pin gets a leaf buffer of its own beside it, fed from the net that feeds the leaf buffer of the
# nearest register on its clock, so that a macro is clocked with the registers around it. A macro clock
# pin loads 25 fF, as much as 50 register clock pins: hung on a register's leaf net, two of them took
# that leaf's clock-pin slew to 86 ps at the typical corner, over the 60 ps that the specification allows.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [clock_source_of $net] [list $x $y $net]
}
set db [ord::get_db]
set macro_buffers 0
foreach item $::macro_clock_pins {
  lassign $item iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set microns [expr {$best / double([$block getDbUnitsPerMicron])}]
  set feed NULL
  foreach leaf_iterm [$nearest getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set input [[$leaf_iterm getInst] findITerm A]
      if {$input ne "NULL"} { set feed [$input getNet] }
    }
  }
  if {$feed eq "NULL"} {
    error "Clock tree: no buffer drives [$nearest getName], the leaf nearest to [[$iterm getInst] getName]"
  }
  # The pins lie on the macro's west edge; the buffer starts 3 um west of the pin and is legalized with
  # the repair's cells.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] macro_clock_buf_$macro_buffers]
  $buffer setLocation [expr {$pin_x - 3 * [$block getDbUnitsPerMicron]}] $pin_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block macro_clock_net_$macro_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  incr macro_buffers
  puts [format "Clock tree: %s/%s on its own buffer from %s, %.1f um from the nearest register" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] $microns]
}
global_connect

# Divider onto the spine, and the cfg_clk tree built again behind it
# The new cfg_clk tree is balanced against the core_clk leaves, so that core-to-cfg paths see no offset.
# The divider's clock pin is a register pin at the far end of the spine, whose edge there is too slow for
# it, so it gets a buffer of its own.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_clocks/u_core_mux/u_cell"} {
    set core_root [[$inst findITerm A1] getNet]
  } elseif {$name eq "u_clocks/u_cfg_mux/u_cell"} {
    set cfg_root [[$inst findITerm Y] getNet]
  }
}
set divider_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] core_clk_divider_buf]
$divider_buffer setLocation {*}[[[lindex $::divider_clock_pins 0] getInst] getLocation]
$divider_buffer setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block core_clk_divider]
$divider_net setSigType CLOCK
unset_dont_touch [get_nets core_clk_spine]
[$divider_buffer findITerm A] connect $core_root
set_dont_touch [get_nets core_clk_spine]
[$divider_buffer findITerm Y] connect $divider_net
foreach iterm $::divider_clock_pins {
  $iterm connect $divider_net
}
global_connect
clock_tree_synthesis {*}$::env(CTS_TREE_ARGS) -clk_nets [list [$cfg_root getName]]

# Clock paths in SLVT
# Every buffer, inverter and clock mux from the clock pins and the divider's output to the sinks takes
# its SLVT twin, which shortens the insertion delay at SS. Cells under dont-touch (the spine's buffer)
# are freed for the swap and bound again.
set frontier {}
foreach port {core_clk net_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
}
foreach inst [$block getInsts] {
  if {[string match {u_clocks/cfg_div_q*} [string map {\\ {}} [$inst getName]]]} {
    lappend frontier [[$inst findITerm QN] getNet]
  }
}
if {[llength $frontier] != 4} {
  error "Clock paths: [llength $frontier] start nets, expected the three clock pins and the divider"
}
set seen {}
set swapped 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|AO22x2)\S*_ASAP7_75t_[LR]$} $master]} continue
      # a clock mux passes the clock on its A1 and B1 inputs only
      if {[string match AO22* $master] && [[$iterm getMTerm] getName] ni {A1 B1}} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
      if {$twin eq "NULL"} { error "Clock paths: $master has no SLVT twin" }
      set bound [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {![$inst swapMaster $twin]} { error "Clock paths: [$inst getName] did not take [$twin getName]" }
      $inst setDoNotTouch $bound
      incr swapped
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
    }
  }
  set frontier $next
}
puts "Clock paths: $swapped cells in SLVT"

# Trunk rule
# Every tree net that drives only tree cells gets double width and spacing; the leaf nets keep the
# default rule.
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_clocks/u_*_mux/u_cell} [string map {\\ {}} [$inst getName]]]} {
    lappend pending [[$inst findITerm Y] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inner 1
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend below [[$inst findITerm Y] getNet]
    } else {
      set inner 0
    }
  }
  if {$inner && [llength $below]} {
    $net setNonDefaultRule $rule
    incr trunk
    lappend pending {*}$below
  }
}
puts "Clock tree: $trunk trunk nets under the rule clock_trunk"

# Delay ahead of the net reset synchronizer
# In shift mode scan_clk reaches the net_clk tree and the core_clk tree through muxes beside each other,
# and both trees are about as deep below their muxes, so the synchronizer's clock comes at the scan
# clock's mean arrival, which the reset pin's timing counts from. Its removal check then fails (-59 ps at
# SS on trial K2). Six buffers ahead of its reset pins hold the deassertion back for it.
# The reset reaches the first stage's RESETN and the second stage's SETN; the first stage's SETN is
# tied high.
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_clocks/u_net_reset/u_stage2"} {
    set reset_net [[$inst findITerm SETN] getNet]
  }
}
set reset_pins {}
foreach iterm [$reset_net getITerms] {
  if {[string match {u_clocks/u_net_reset/u_stage[12]} [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend reset_pins $iterm
  }
}
set reset_names [lsort [lmap iterm $reset_pins {string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}]]
if {$reset_names ne {u_clocks/u_net_reset/u_stage1/RESETN u_clocks/u_net_reset/u_stage2/SETN}} {
  error "Reset: the net reset synchronizer's reset net reaches $reset_names"
}
foreach iterm $reset_pins {
  $iterm disconnect
}
lassign [[[lindex $reset_pins 0] getInst] getLocation] reset_x reset_y
for {set stage 0} {$stage < 6} {incr stage} {
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] net_reset_delay_$stage]
  $delay setLocation $reset_x $reset_y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $reset_net
  set reset_net [odb::dbNet_create $block net_reset_delayed_$stage]
  [$delay findITerm Y] connect $reset_net
}
foreach iterm $reset_pins {
  $iterm connect $reset_net
}
global_connect
set_dont_touch [get_cells net_reset_delay_*]
puts "Reset: $reset_names behind six buffers"

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Late macro clock pins
# A macro's buffer hangs on the leaf level of its clock's tree, beside the register nearest to it. Where
# that register's leaf buffer sits far from the macro, the long net ends in a slow edge, and the macro's
# pin comes late against the registers. Such a buffer takes the net one level up instead.
estimate_parasitics -placement
set late_limit 15.0
set sums {}
set counts {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict incr counts $name
    dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $arrival}]
  }
}
set refed {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_buf_* [$inst getName]]} continue
  set feed [[$inst findITerm A] getNet]
  set driver NULL
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  set late [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$late > $late_limit} {
    lappend refed [list $inst [[$driver findITerm A] getNet] [get_full_name $pin] $late]
  }
}
foreach item $refed {
  lassign $item inst up name late
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $up
  puts [format "Clock tree: %s %.1f ps after its clock's register mean, fed from %s" $name $late [$up getName]]
}
puts "Clock tree: [llength $refed] macro clock buffers fed one level up"

# Setup and hold repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
