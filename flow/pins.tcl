# Pin placement by edge

set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports_like {net_rx_* net_tx_* net_rst_n}] -region left:*
set_io_pin_constraint -pin_names [ports_like {host_*}] -region right:*
set_io_pin_constraint -pin_names [ports_like {csr_* cfg_* scan_en scan_mode scan_in* scan_out*}] -region top:*

# Clock pins near the southwest corner, where the clock muxes stand
# The spine reaches the block only at that corner. net_clk and scan_clk take the ends of their own edges
# nearest to it.
set_io_pin_constraint -pin_names [ports_like {core_clk core_rst_n}] -region bottom:0-10
set_io_pin_constraint -pin_names [ports_like {net_clk}] -region left:0-20
set_io_pin_constraint -pin_names [ports_like {scan_clk}] -region top:0-20

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Later steps keep them where they are
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# Clock roots at the southwest corner
# The three clock muxes and the divider ahead of them stay in a small region at the corner, so that
# placement does not pull them to the scan controls. The core and cfg muxes and the divider move to the
# centre of the core_clk registers just before the tree is built.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block clock_roots]
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($::env(CLOCK_ROOT_WIDTH) * $dbu)}] [expr {[$core yMin] + round($::env(CLOCK_ROOT_HEIGHT) * $dbu)}]
set group [odb::dbGroup_create $region clock_roots]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_clocks/u_*_mux/* $name] || [string match u_clocks/cfg_div_q* $name]} {
    $group addInst $inst
  }
}
puts "Pins: [llength [$group getInsts]] clock root cells in the southwest corner"
